// Clock stop at the channel roots

`timescale 1ns/1ps

module clock_stop_tb;

  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam real CH_PERIOD = 8.51;
  localparam int STOPPED_CYCLES = 64;
  localparam int HOLD_CYCLES = 8;
  localparam int ACK_CYCLES = 400;
  localparam int STATUS_READS = 200;

  logic [3:0]  ch_clk = 4'd0;
  logic        disp_clk = 1'b0;
  logic        apb_clk = 1'b0;
  logic        disp_rst_n = 1'b1;
  logic        apb_rst_n = 1'b1;
  logic [11:0] apb_paddr = 12'd0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = 32'd0;
  logic [3:0]  apb_pstrb = 4'd0;
  logic [3:0]  adc_stop_req = 4'd0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [63:0] axis_tdata;
  wire         axis_tvalid;
  wire         axis_tlast;
  wire  [1:0]  axis_tid;
  wire  [1:0]  axis_tuser;
  wire         trig_in_ack;
  wire         trig_out_req;
  wire  [3:0]  adc_stop_ack;
  wire  [9:0]  scan_out;

  acq_top dut (
    .ch_clk0(ch_clk[0]),
    .smp0_data(64'd0),
    .smp0_valid(1'b0),
    .ch_clk1(ch_clk[1]),
    .smp1_data(64'd0),
    .smp1_valid(1'b0),
    .ch_clk2(ch_clk[2]),
    .smp2_data(64'd0),
    .smp2_valid(1'b0),
    .ch_clk3(ch_clk[3]),
    .smp3_data(64'd0),
    .smp3_valid(1'b0),
    .disp_clk(disp_clk),
    .disp_rst_n(disp_rst_n),
    .axis_tdata(axis_tdata),
    .axis_tvalid(axis_tvalid),
    .axis_tready(1'b1),
    .axis_tlast(axis_tlast),
    .axis_tid(axis_tid),
    .axis_tuser(axis_tuser),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .trig_in_req(1'b0),
    .trig_in_ack(trig_in_ack),
    .trig_out_req(trig_out_req),
    .trig_out_ack(1'b0),
    .adc_stop_req(adc_stop_req),
    .adc_stop_ack(adc_stop_ack),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(10'd0),
    .scan_out(scan_out)
  );

  // Tap each partition's gated clock and reset pin, and its restart hold
  wire [3:0] gated_clk;
  wire [3:0] hold;
  wire [3:0] partition_rst_n;

`ifdef NETLIST
`include "probes.svh"
`else
  assign gated_clk[0] = dut.u_ch0.clk;
  assign gated_clk[1] = dut.u_ch1.clk;
  assign gated_clk[2] = dut.u_ch2.clk;
  assign gated_clk[3] = dut.u_ch3.clk;
  assign hold[0] = dut.g_channel[0].u_reset.holding;
  assign hold[1] = dut.g_channel[1].u_reset.holding;
  assign hold[2] = dut.g_channel[2].u_reset.holding;
  assign hold[3] = dut.g_channel[3].u_reset.holding;
  assign partition_rst_n[0] = dut.u_ch0.rst_n;
  assign partition_rst_n[1] = dut.u_ch1.rst_n;
  assign partition_rst_n[2] = dut.u_ch2.rst_n;
  assign partition_rst_n[3] = dut.u_ch3.rst_n;
`endif

  // Run the clocks at their own periods and phases
  for (genvar k = 0; k < 4; k++) begin : g_clock
    initial begin
      #(0.37 + 1.93 * k);
      forever #(CH_PERIOD / 2.0) ch_clk[k] = ~ch_clk[k];
    end
  end

  initial begin
    #1.1;
    forever #5.0 disp_clk = ~disp_clk;
  end

  initial begin
    #2.3;
    forever #10.0 apb_clk = ~apb_clk;
  end

  // Count edges per channel
  int      ch_rises [4];
  int      gated_rises [4];
  int      gated_falls [4];
  int      hold_rises [4];
  int      reset_rises [4];
  int      last_rises [4];
  int      missed [4];
  int      watched [4];
  int      missed_start [4];
  int      watched_start [4];
  bit      watch [4];
  int      failures;
  int      setup_rises [4];
  int      setup_falls [4];
  int      setup_ch_rises [4];
  realtime setup_time;

  initial begin
    for (int k = 0; k < 4; k++) begin
      ch_rises[k] = 0;
      gated_rises[k] = 0;
      gated_falls[k] = 0;
      hold_rises[k] = 0;
      reset_rises[k] = 0;
      last_rises[k] = 0;
      missed[k] = 0;
      watched[k] = 0;
      watch[k] = 1'b0;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_monitor
    always @(posedge ch_clk[k]) ch_rises[k]++;

    always @(posedge gated_clk[k]) begin
      gated_rises[k]++;
      if (hold[k] === 1'b1) hold_rises[k]++;
      if (partition_rst_n[k] === 1'b0) reset_rises[k]++;
    end

    always @(negedge gated_clk[k]) gated_falls[k]++;

    // Expect one gated rise in every channel clock period while watched
    // The gate has no delay in either model, so each gated edge comes in the
    // time step of its ch_clk edge. Look just after the fall of ch_clk, when
    // the gated clock must be low again after one rise.
    always @(negedge ch_clk[k]) begin
      #0.1;
      if (watch[k]) begin
        watched[k]++;
        if (gated_rises[k] != last_rises[k] + 1 || gated_clk[k] !== 1'b0) begin
          missed[k]++;
          if (missed[k] <= 4) begin
            $display("FAIL  [%0t] channel %0d gated clock missed a ch_clk%0d period: %0d rises, level %b",
                     $time, k, k, gated_rises[k] - last_rises[k], gated_clk[k]);
          end
        end
      end
      last_rises[k] = gated_rises[k];
    end
  end

  // Report a failure, the first 40 in full
  task automatic fail(string message);
    failures++;
    if (failures <= 40) $display("FAIL  [%0t] %s", $time, message);
    else if (failures == 41) $display("FAIL  further failures counted but not listed");
  endtask

  // Give up on a hang
  initial begin
    #200us;
    $display("FAIL  [%0t] time limit reached", $time);
    $display("clock_stop: bench FAIL, time limit");
    $finish;
  end

  // Run one APB transfer
  // Note the counts of every channel at the setup phase, which is where a
  // restart by RUN begins.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int waits;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    apb_pstrb = write ? 4'hF : 4'h0;
    setup_time = $realtime;
    for (int k = 0; k < 4; k++) begin
      setup_rises[k] = gated_rises[k];
      setup_falls[k] = gated_falls[k];
      setup_ch_rises[k] = ch_rises[k];
    end
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1) break;
      waits++;
      if (waits > 500) begin
        fail($sformatf("PREADY hangs on the access to 0x%03h", address));
        break;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr !== 1'b0;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    apb_access(1'b1, address, data, rdata, error);
    if (error) fail($sformatf("write of 0x%03h completed with PSLVERR", address));
  endtask

  function automatic logic [11:0] run_address(int k);
    return 12'h100 + 12'(k * 'h40);
  endfunction

  // Poll STATUS until channel K's byte matches under a mask
  task automatic wait_status(int k, logic [7:0] mask, logic [7:0] value, string what);
    logic [31:0] data;
    bit error;
    for (int read = 0; read < STATUS_READS; read++) begin
      apb_access(1'b0, ADDR_STATUS, 32'd0, data, error);
      if (!error && (data[8*k +: 8] & mask) === value) return;
    end
    fail($sformatf("channel %0d STATUS never showed %s (last %h)", k, what, data));
  endtask

  // Check that the gate stays shut through the stopped window
  // The window opens when the stop is complete and closes where the restart
  // begins; the counts at its close are taken by the caller.
  task automatic check_stopped(int k, string stop, int rises_before, int falls_before, int ch_before,
                               int rises_after, int falls_after, int ch_after, bit level_before);
    int edges;
    edges = (rises_after - rises_before) + (falls_after - falls_before);
    if (edges != 0 || level_before !== 1'b0) begin
      fail($sformatf("channel %0d %s: gated clock made %0d edges while stopped, %0d ch_clk%0d cycles, level %b at the stop",
                     k, stop, edges, ch_after - ch_before, k, level_before));
    end else if (ch_after - ch_before < STOPPED_CYCLES) begin
      fail($sformatf("channel %0d %s: ch_clk%0d ran only %0d cycles while stopped", k, stop, k, ch_after - ch_before));
    end else begin
      $display("PASS  channel %0d %s: no gated edge in %0d running ch_clk%0d cycles while stopped",
               k, stop, ch_after - ch_before, k);
    end
  endtask

  // Wait for the restart hold to pass, then check its gated edges
  task automatic check_restart(int k, string stop);
    int waited;
    waited = 0;
    while (hold[k] !== 1'b1 && waited < 64) begin
      @(posedge ch_clk[k]);
      waited++;
    end
    if (hold[k] !== 1'b1) begin
      fail($sformatf("channel %0d %s: no restart hold within 64 cycles of the restart", k, stop));
      return;
    end
    waited = 0;
    while ((hold[k] !== 1'b0 || partition_rst_n[k] !== 1'b1) && waited < 64) begin
      @(posedge ch_clk[k]);
      waited++;
    end
    #1;
    wait_status(k, 8'h03, 8'h01, "running");
    if (hold_rises[k] < HOLD_CYCLES || reset_rises[k] < HOLD_CYCLES) begin
      fail($sformatf("channel %0d %s: %0d gated edges in the restart hold and %0d with the partition reset low, %0d needed",
                     k, stop, hold_rises[k], reset_rises[k], HOLD_CYCLES));
    end else begin
      $display("PASS  channel %0d %s: %0d gated edges in the restart hold, %0d with the partition reset low",
               k, stop, hold_rises[k], reset_rises[k]);
    end
    repeat (4) @(posedge ch_clk[k]);
  endtask

  // Report the other channels' gated clocks over one channel's stop
  task automatic check_others(int k, string stop);
    int lost;
    int periods;
    lost = 0;
    periods = 0;
    for (int j = 0; j < 4; j++) begin
      if (j == k) continue;
      lost += missed[j] - missed_start[j];
      periods += watched[j] - watched_start[j];
    end
    if (lost != 0) begin
      fail($sformatf("channel %0d %s: other channels' gated clocks missed %0d of %0d periods", k, stop, lost, periods));
    end else if (periods < 3 * STOPPED_CYCLES) begin
      fail($sformatf("channel %0d %s: other channels watched for only %0d periods", k, stop, periods));
    end else begin
      $display("PASS  channel %0d %s: other channels' gated clocks ran in all %0d periods", k, stop, periods);
    end
  endtask

  // Stop by RUN and restart
  // Window checked: from the completion of the STATUS read that first shows
  // the channel stopped to the setup phase of the write of RUN = 1, where
  // the restart begins. ch_clkK runs throughout.
  task automatic stop_by_run(int k);
    int      rises_before;
    int      falls_before;
    int      ch_before;
    bit      level_before;
    realtime begun;
    for (int j = 0; j < 4; j++) begin
      missed_start[j] = missed[j];
      watched_start[j] = watched[j];
    end
    watch[k] = 1'b0;

    $display("clock_stop: channel %0d APB stop: RUN to 0", k);
    reg_write(run_address(k), 32'h0);
    wait_status(k, 8'h02, 8'h02, "stopped");
    rises_before = gated_rises[k];
    falls_before = gated_falls[k];
    ch_before = ch_rises[k];
    level_before = gated_clk[k];
    $display("clock_stop: channel %0d APB stop: stopped at %0t, holding %0d cycles", k, $time, STOPPED_CYCLES);
    repeat (STOPPED_CYCLES) @(posedge ch_clk[k]);

    // Restart from the setup phase of the RUN write
    hold_rises[k] = 0;
    reset_rises[k] = 0;
    reg_write(run_address(k), 32'h1);
    begun = setup_time;
    $display("clock_stop: channel %0d APB stop: restart begun at %0t", k, begun);
    check_stopped(k, "APB stop", rises_before, falls_before, ch_before,
                  setup_rises[k], setup_falls[k], setup_ch_rises[k], level_before);
    check_restart(k, "APB stop");
    watch[k] = 1'b1;
    check_others(k, "APB stop");
  endtask

  // Stop by the ADC handshake and restart
  // Window checked: from the rise of adc_stop_ack[K] to the fall of
  // adc_stop_req[K], where the restart begins. ch_clkK is never stopped,
  // so only the gate can hold the partition's clock.
  task automatic stop_by_adc(int k);
    int      rises_before;
    int      falls_before;
    int      ch_before;
    bit      level_before;
    int      waited;
    realtime begun;
    for (int j = 0; j < 4; j++) begin
      missed_start[j] = missed[j];
      watched_start[j] = watched[j];
    end
    watch[k] = 1'b0;

    $display("clock_stop: channel %0d ADC stop: adc_stop_req raised", k);
    @(negedge ch_clk[k]);
    adc_stop_req[k] = 1'b1;
    waited = 0;
    while (adc_stop_ack[k] !== 1'b1 && waited < ACK_CYCLES * 20) begin
      #(CH_PERIOD / 20.0);
      waited++;
    end
    if (adc_stop_ack[k] !== 1'b1) begin
      fail($sformatf("channel %0d ADC stop: adc_stop_ack never rose", k));
      adc_stop_req[k] = 1'b0;
      watch[k] = 1'b1;
      return;
    end
    rises_before = gated_rises[k];
    falls_before = gated_falls[k];
    ch_before = ch_rises[k];
    level_before = gated_clk[k];
    $display("clock_stop: channel %0d ADC stop: acknowledged at %0t, holding %0d cycles", k, $time, STOPPED_CYCLES);
    repeat (STOPPED_CYCLES) @(posedge ch_clk[k]);

    // Restart from the fall of the request
    @(negedge ch_clk[k]);
    hold_rises[k] = 0;
    reset_rises[k] = 0;
    begun = $realtime;
    adc_stop_req[k] = 1'b0;
    $display("clock_stop: channel %0d ADC stop: restart begun at %0t", k, begun);
    check_stopped(k, "ADC stop", rises_before, falls_before, ch_before,
                  gated_rises[k], gated_falls[k], ch_rises[k], level_before);
    check_restart(k, "ADC stop");
    if (adc_stop_ack[k] !== 1'b0) fail($sformatf("channel %0d ADC stop: adc_stop_ack still high after the restart", k));
    watch[k] = 1'b1;
    check_others(k, "ADC stop");
  endtask

  int quiet_rises [4];
  int quiet_falls [4];
  int quiet_cycles [4];
  logic quiet_level [4];

  initial begin
    int lost;
    failures = 0;
    $timeformat(-9, 1, " ns", 0);

    // Reset with every clock running
    #0.2;
    apb_rst_n = 1'b0;
    disp_rst_n = 1'b0;
    #400;
    for (int k = 0; k < 4; k++) begin
      quiet_rises[k] = gated_rises[k];
      quiet_falls[k] = gated_falls[k];
      quiet_cycles[k] = ch_rises[k];
      quiet_level[k] = gated_clk[k];
    end
    @(negedge disp_clk);
    disp_rst_n = 1'b1;
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    $display("clock_stop: resets released at %0t", $time);

    // Check that every channel stays stopped with its gate shut from the system reset until RUN is written
    repeat (STOPPED_CYCLES + 4) @(posedge ch_clk[0]);
    for (int k = 0; k < 4; k++) begin
      check_stopped(k, "system reset", quiet_rises[k], quiet_falls[k], quiet_cycles[k],
                    gated_rises[k], gated_falls[k], ch_rises[k], quiet_level[k]);
    end

    // Start every channel and watch its gated clock
    for (int k = 0; k < 4; k++) reg_write(run_address(k), 32'h1);
    for (int k = 0; k < 4; k++) wait_status(k, 8'h03, 8'h01, "running");
    repeat (4) @(posedge ch_clk[0]);
    for (int k = 0; k < 4; k++) watch[k] = 1'b1;
    $display("clock_stop: four channels running at %0t", $time);
    repeat (16) @(posedge ch_clk[0]);

    // Stop and restart each channel, by RUN and then by the ADC
    for (int k = 0; k < 4; k++) stop_by_run(k);
    for (int k = 0; k < 4; k++) stop_by_adc(k);
    repeat (16) @(posedge ch_clk[0]);

    // Give the verdict
    lost = 0;
    for (int k = 0; k < 4; k++) lost += missed[k];
    if (lost != 0) fail($sformatf("%0d watched periods without a gated edge in all", lost));
    $display("clock_stop: %0d, %0d, %0d and %0d periods watched, finished at %0t",
             watched[0], watched[1], watched[2], watched[3], $time);
    if (failures == 0) $display("clock_stop: bench PASS");
    else $display("clock_stop: bench FAIL, %0d failures", failures);
    $finish;
  end

endmodule

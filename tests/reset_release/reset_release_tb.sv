// Reset release per domain

`timescale 1ns/1ps

module reset_release_tb;

  localparam int OUTPUTS = 22;
  localparam int CLOCKS = 6;
  localparam int ROUNDS = 16;
  localparam int TEST_ROUNDS = 8;
  localparam real APB_PERIOD = 20.0;
  localparam real DISP_PERIOD = 10.0;
  localparam real CH_PERIOD = 8.51;
  localparam real MARGIN = 0.2;

  logic [3:0] ch_clk = 4'd0;
  logic       disp_clk = 1'b0;
  logic       apb_clk = 1'b0;
  logic       disp_rst_n = 1'b1;
  logic       apb_rst_n = 1'b1;
  logic       test_mode = 1'b0;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire [63:0] axis_tdata;
  wire        axis_tvalid;
  wire        axis_tlast;
  wire [1:0]  axis_tid;
  wire [1:0]  axis_tuser;
  wire        trig_in_ack;
  wire        trig_out_req;
  wire [3:0]  adc_stop_ack;
  wire [9:0]  scan_out;

  // scan_en stays 0 in both modes: at gate level test_mode reaches the scan flops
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
    .apb_paddr(12'd0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_pwdata(32'd0),
    .apb_pstrb(4'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .trig_in_req(1'b0),
    .trig_in_ack(trig_in_ack),
    .trig_out_req(trig_out_req),
    .trig_out_ack(1'b0),
    .adc_stop_req(4'd0),
    .adc_stop_ack(adc_stop_ack),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in(10'd0),
    .scan_out(scan_out)
  );

  // Tap every domain reset
  // Output 0 is the apb reset, 1 the disp reset, and 2 + 5K to 6 + 5K are
  // channel K's partition, FIFO write side, bridge channel side, trigger
  // link and controller resets.
  wire [OUTPUTS-1:0] reset_out;

`ifdef NETLIST
`include "probes.svh"
`else
  assign reset_out[0]  = dut.apb_reset_n;
  assign reset_out[1]  = dut.disp_reset_n;
  assign reset_out[2]  = dut.u_ch0.rst_n;
  assign reset_out[3]  = dut.g_channel[0].u_fifo.write_rst_n;
  assign reset_out[4]  = dut.g_channel[0].u_bridge.ch_rst_n;
  assign reset_out[5]  = dut.u_trigger.ch_rst_n[0];
  assign reset_out[6]  = dut.g_channel[0].u_control.rst_n;
  assign reset_out[7]  = dut.u_ch1.rst_n;
  assign reset_out[8]  = dut.g_channel[1].u_fifo.write_rst_n;
  assign reset_out[9]  = dut.g_channel[1].u_bridge.ch_rst_n;
  assign reset_out[10] = dut.u_trigger.ch_rst_n[1];
  assign reset_out[11] = dut.g_channel[1].u_control.rst_n;
  assign reset_out[12] = dut.u_ch2.rst_n;
  assign reset_out[13] = dut.g_channel[2].u_fifo.write_rst_n;
  assign reset_out[14] = dut.g_channel[2].u_bridge.ch_rst_n;
  assign reset_out[15] = dut.u_trigger.ch_rst_n[2];
  assign reset_out[16] = dut.g_channel[2].u_control.rst_n;
  assign reset_out[17] = dut.u_ch3.rst_n;
  assign reset_out[18] = dut.g_channel[3].u_fifo.write_rst_n;
  assign reset_out[19] = dut.g_channel[3].u_bridge.ch_rst_n;
  assign reset_out[20] = dut.u_trigger.ch_rst_n[3];
  assign reset_out[21] = dut.g_channel[3].u_control.rst_n;
`endif

  // Run the clocks at their own periods and phases, and hold them while frozen is set
  bit frozen = 1'b0;

  for (genvar k = 0; k < 4; k++) begin : g_clock
    initial begin
      #(0.37 + 1.93 * k);
      forever begin
        #(CH_PERIOD / 2.0);
        if (!frozen) ch_clk[k] = ~ch_clk[k];
      end
    end
  end

  initial begin
    #1.1;
    forever begin
      #(DISP_PERIOD / 2.0);
      if (!frozen) disp_clk = ~disp_clk;
    end
  end

  initial begin
    #2.3;
    forever begin
      #(APB_PERIOD / 2.0);
      if (!frozen) apb_clk = ~apb_clk;
    end
  end

  // Name the clocks and the outputs
  wire [CLOCKS-1:0] clocks = {ch_clk, disp_clk, apb_clk};

  function automatic real period_of(int c);
    return c == 0 ? APB_PERIOD : c == 1 ? DISP_PERIOD : CH_PERIOD;
  endfunction

  function automatic string clock_name(int c);
    if (c == 0) return "apb_clk";
    if (c == 1) return "disp_clk";
    return $sformatf("ch_clk%0d", c - 2);
  endfunction

  function automatic int clock_of(int o);
    return o < 2 ? o : 2 + (o - 2) / 5;
  endfunction

  function automatic int expected_edge(int o);
    return (o >= 2 && (o - 2) % 5 == 4) ? 2 : 3;
  endfunction

  function automatic string output_name(int o);
    string part;
    if (o == 0) return "apb_reset_n";
    if (o == 1) return "disp_reset_n";
    case ((o - 2) % 5)
      0:       part = "partition rst_n";
      1:       part = "FIFO write side";
      2:       part = "bridge channel side";
      3:       part = "trigger link";
      default: part = "controller";
    endcase
    return $sformatf("channel %0d %s", (o - 2) / 5, part);
  endfunction

  // Count clock edges and output rises
  int      rises [CLOCKS];
  realtime last_rise [CLOCKS];
  int      apb_mark [CLOCKS];
  int      disp_mark [CLOCKS];
  int      out_rises [OUTPUTS];
  int      out_edge [OUTPUTS];
  int      out_failures [OUTPUTS];
  int      out_checks [OUTPUTS];
  bit      quarter_hit [CLOCKS][4];
  int      failures;

  initial begin
    for (int c = 0; c < CLOCKS; c++) begin
      rises[c] = 0;
      last_rise[c] = 0.0;
      apb_mark[c] = 0;
      disp_mark[c] = 0;
      for (int q = 0; q < 4; q++) quarter_hit[c][q] = 1'b0;
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      out_rises[o] = 0;
      out_edge[o] = -1;
      out_failures[o] = 0;
      out_checks[o] = 0;
    end
  end

  for (genvar c = 0; c < CLOCKS; c++) begin : g_clock_count
    always @(posedge clocks[c]) begin
      rises[c]++;
      last_rise[c] = $realtime;
    end
  end

  for (genvar o = 0; o < OUTPUTS; o++) begin : g_output
    always @(posedge reset_out[o]) begin
      out_rises[o]++;
      out_edge[o] = rises[clock_of(o)] - (o == 1 ? disp_mark[clock_of(o)] : apb_mark[clock_of(o)]);
    end
  end

  // Report a failure, the first 40 in full
  task automatic fail(string message);
    failures++;
    if (failures <= 40) $display("FAIL  [%0t] %s", $time, message);
    else if (failures == 41) $display("FAIL  further failures counted but not listed");
  endtask

  function automatic bit from_disp(int o);
    return o == 1;
  endfunction

  function automatic int total_rises();
    int total;
    total = 0;
    for (int c = 0; c < CLOCKS; c++) total += rises[c];
    return total;
  endfunction

  // Wait until no clock of the pin rises within MARGIN of now
  // A pin that moves in the time step of a clock edge races the
  // synchronizer, and its edge count would mean nothing.
  task automatic clear_of_edges(bit disp);
    bit close;
    do begin
      close = 1'b0;
      for (int c = 0; c < CLOCKS; c++) begin
        realtime since;
        if ((c == 1) != disp) continue;
        since = $realtime - last_rise[c];
        if (since < MARGIN || since > period_of(c) - MARGIN) close = 1'b1;
      end
      if (close) #(2 * MARGIN);
    end while (close);
  endtask

  // Release one pin, marking the edge counts and the phase of each clock
  task automatic release_pin(bit disp, bit record, output string phases);
    clear_of_edges(disp);
    phases = "";
    for (int c = 0; c < CLOCKS; c++) begin
      real fraction;
      if ((c == 1) != disp) continue;
      if (disp) disp_mark[c] = rises[c];
      else apb_mark[c] = rises[c];
      fraction = ($realtime - last_rise[c]) / period_of(c);
      if (record && fraction < 1.0) quarter_hit[c][int'($floor(fraction * 4.0))] = 1'b1;
      phases = {phases, $sformatf(" %0s %4.2f", clock_name(c), fraction)};
    end
    if (disp) disp_rst_n = 1'b1;
    else apb_rst_n = 1'b1;
  endtask

  // Assert both pins with the clocks held, so that only the pins can act
  task automatic assert_held(string mode);
    int held_rises;
    frozen = 1'b1;
    #3;
    held_rises = total_rises();
    apb_rst_n = 1'b0;
    disp_rst_n = 1'b0;
    for (int o = 0; o < OUTPUTS; o++) begin
      out_rises[o] = 0;
      out_edge[o] = -1;
    end
    #20;
    for (int o = 0; o < OUTPUTS; o++) begin
      if (reset_out[o] !== 1'b0) fail($sformatf("%s: %s is %b with its pin asserted and the clocks held", mode, output_name(o), reset_out[o]));
    end
    if (total_rises() != held_rises) fail($sformatf("%s: a clock rose while held", mode));
    frozen = 1'b0;
  endtask

  // Release once in functional mode; each output must rise once, on its own edge
  task automatic functional_round(int r);
    string apb_phases;
    string disp_phases;
    assert_held("functional");

    // Hold the reset over a few edges, then release at a new phase
    #(4 * APB_PERIOD);
    @(posedge apb_clk);
    #((r + 0.37) * APB_PERIOD / ROUNDS);
    release_pin(1'b0, 1'b1, apb_phases);
    @(posedge disp_clk);
    #(((r * 5) % ROUNDS + 0.61) * DISP_PERIOD / ROUNDS);
    release_pin(1'b1, 1'b1, disp_phases);
    $display("reset_release: functional release %0d: apb_rst_n at%s; disp_rst_n at%s", r, apb_phases, disp_phases);
    #(6 * APB_PERIOD);

    for (int o = 0; o < OUTPUTS; o++) begin
      out_checks[o]++;
      if (out_rises[o] != 1 || out_edge[o] != expected_edge(o) || reset_out[o] !== 1'b1) begin
        out_failures[o]++;
        fail($sformatf("functional release %0d: %s rose %0d times, on edge %0d of %s, %0d expected, now %b",
                       r, output_name(o), out_rises[o], out_edge[o], clock_name(clock_of(o)), expected_edge(o), reset_out[o]));
      end
    end
  endtask

  // Check that outputs follow their pins in the time step of the pin
  task automatic check_follow(string moment, bit apb_level, bit disp_level, int held_rises);
    #(MARGIN / 4);
    for (int o = 0; o < OUTPUTS; o++) begin
      bit level;
      level = from_disp(o) ? disp_level : apb_level;
      out_checks[o]++;
      if (reset_out[o] !== level) begin
        out_failures[o]++;
        fail($sformatf("test mode, %s: %s is %b with its pin at %b", moment, output_name(o), reset_out[o], level));
      end
    end
    if (held_rises >= 0 && total_rises() != held_rises) fail($sformatf("test mode, %s: a clock rose while held", moment));
  endtask

  // Move the pins in test mode with the clocks held, each pin alone moving its outputs
  task automatic test_held();
    int held_rises;
    frozen = 1'b1;
    #3;
    held_rises = total_rises();
    apb_rst_n = 1'b1;
    check_follow("apb_rst_n raised, clocks held", 1'b1, 1'b0, held_rises);
    disp_rst_n = 1'b1;
    check_follow("disp_rst_n raised, clocks held", 1'b1, 1'b1, held_rises);
    #20;
    apb_rst_n = 1'b0;
    check_follow("apb_rst_n lowered, clocks held", 1'b0, 1'b1, held_rises);
    disp_rst_n = 1'b0;
    check_follow("disp_rst_n lowered, clocks held", 1'b0, 1'b0, held_rises);
    #20;
    frozen = 1'b0;
  endtask

  // Move the pins in test mode with the clocks running, at new phases
  task automatic test_running(int r);
    string apb_phases;
    string disp_phases;
    @(posedge apb_clk);
    #((r + 0.53) * APB_PERIOD / TEST_ROUNDS);
    release_pin(1'b0, 1'b0, apb_phases);
    check_follow($sformatf("release %0d of apb_rst_n", r), 1'b1, 1'b0, -1);
    @(posedge disp_clk);
    #((r + 0.29) * DISP_PERIOD / TEST_ROUNDS);
    release_pin(1'b1, 1'b0, disp_phases);
    check_follow($sformatf("release %0d of disp_rst_n", r), 1'b1, 1'b1, -1);
    $display("reset_release: test mode release %0d: apb_rst_n at%s; disp_rst_n at%s", r, apb_phases, disp_phases);
    #(3 * APB_PERIOD + r * 1.3);
    clear_of_edges(1'b0);
    clear_of_edges(1'b1);
    apb_rst_n = 1'b0;
    disp_rst_n = 1'b0;
    check_follow($sformatf("assertion %0d", r), 1'b0, 1'b0, -1);
    #(2 * APB_PERIOD);
  endtask

  // Give up on a hang
  initial begin
    #100us;
    $display("FAIL  [%0t] time limit reached", $time);
    $display("reset_release: bench FAIL, time limit");
    $finish;
  end

  initial begin
    failures = 0;
    $timeformat(-9, 1, " ns", 0);

    // Power up under reset
    #0.2;
    apb_rst_n = 1'b0;
    disp_rst_n = 1'b0;
    #200;

    // Release in functional mode at varied phases
    $display("reset_release: functional mode, %0d releases", ROUNDS);
    for (int r = 0; r < ROUNDS; r++) functional_round(r);
    for (int c = 0; c < CLOCKS; c++) begin
      for (int q = 0; q < 4; q++) begin
        if (!quarter_hit[c][q]) fail($sformatf("no release fell in quarter %0d of the %s period", q, clock_name(c)));
      end
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      if (out_failures[o] == 0) begin
        $display("PASS  %s: released on edge %0d of %s in all %0d releases",
                 output_name(o), expected_edge(o), clock_name(clock_of(o)), ROUNDS);
      end
    end

    // Enter test mode under reset and follow the pins
    assert_held("functional");
    #(4 * APB_PERIOD);
    for (int o = 0; o < OUTPUTS; o++) begin
      out_failures[o] = 0;
      out_checks[o] = 0;
    end
    test_mode = 1'b1;
    #(4 * APB_PERIOD);
    $display("reset_release: test mode, pins moved with the clocks held, then %0d times with the clocks running", TEST_ROUNDS);
    test_held();
    for (int r = 0; r < TEST_ROUNDS; r++) test_running(r);
    test_held();
    for (int o = 0; o < OUTPUTS; o++) begin
      if (out_failures[o] == 0) begin
        $display("PASS  %s: followed its pin in test mode in all %0d checks", output_name(o), out_checks[o]);
      end
    end
    test_mode = 1'b0;
    #(4 * APB_PERIOD);

    if (failures == 0) $display("reset_release: bench PASS");
    else $display("reset_release: bench FAIL, %0d failures", failures);
    $finish;
  end

endmodule

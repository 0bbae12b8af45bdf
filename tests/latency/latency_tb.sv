// Sample to bin write latency

`timescale 1ns/1ps

module latency_tb;

  localparam integer LANES = 8;
  localparam integer LIMIT = 9;
  localparam integer PROBE_ROW = 40;

  reg                  ch_clk;
  reg                  rst_n;
  reg  [8*LANES-1:0]   smp_data;
  reg                  smp_valid;
  wire                 idle;
  wire                 stat_half;
  wire                 stat_armed;
  wire [31:0]          stat_drops;
  wire [15:0]          stat_lost_packets;
  wire                 trig_out;
  wire                 rd_valid;
  wire [63:0]          rd_data;
  wire                 rd_last;
  wire [1:0]           rd_user;
  wire [1:0]           scan_out;
  integer              cycle;
  integer              fire_cycle;
  integer              probe_cycle;
  integer              probe_word;
  integer              write_cycle;
  integer              latency;

  acq_channel dut (
    .ch_clk(ch_clk),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .rst_n(rst_n),
    .clk_en(1'b1),
    .stop_req(1'b0),
    .idle(idle),
    .cfg_load(1'b0),
    .cfg_level_low(8'd64),
    .cfg_level_high(8'd192),
    .cfg_falling(1'b0),
    .cfg_source(2'd0),
    .cfg_source_channel(2'd0),
    .cfg_decimation(16'd1),
    .cfg_sweeps(16'd0),
    .cfg_mask_enable(1'b0),
    .cfg_mask_half(1'b0),
    .mask_write(1'b0),
    .mask_addr(8'd0),
    .mask_data(16'd0),
    .stat_half(stat_half),
    .stat_armed(stat_armed),
    .stat_drops(stat_drops),
    .stat_lost_packets(stat_lost_packets),
    .trig_in(1'b0),
    .trig_out(trig_out),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .rd_last(rd_last),
    .rd_user(rd_user),
    .rd_ready(1'b1),
    .rd_spare(1'b1),
    .rd_abandon(1'b0),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(2'd0),
    .scan_out(scan_out)
  );

  initial ch_clk = 1'b0;
  always #4.255 ch_clk = ~ch_clk;

  // Count edges; data set after edge N-1 is sampled at edge N, where cycle reads N
  initial cycle = 0;
  always @(posedge ch_clk) cycle <= cycle + 1;

  // Record the first write of the probe's word in bank 2
  initial write_cycle = -1;
  always @(posedge ch_clk) begin
    if (probe_cycle >= 0 && write_cycle < 0 && cycle >= probe_cycle
        && dut.g_bank[2].u_bank.u_bank.write_enable === 1'b1
        && dut.g_bank[2].u_bank.u_bank.write_addr === probe_word[8:0]
        && dut.g_bank[2].u_bank.u_bank.write_data[7:0] !== 8'd0) begin
      write_cycle = cycle;
    end
  end

  // Present one value on every lane for the next cycle
  task present(input [7:0] value);
    begin
      @(negedge ch_clk);
      smp_valid = 1'b1;
      smp_data = {LANES{value}};
    end
  endtask

  initial begin
    probe_cycle = -1;
    smp_valid = 1'b0;
    smp_data = 0;
    rst_n = 1'b0;
    $display("[%0t] channel in reset", $time);
    repeat (10) @(posedge ch_clk);
    @(negedge ch_clk);
    rst_n = 1'b1;

    // Let the banks clear and the channel arm
    repeat (700) present(8'd100);
    if (stat_armed !== 1'b1) $display("[%0t] note: channel not armed after clearing", $time);

    // Prime below the low level, fire above the high level
    repeat (4) present(8'd10);
    present(8'd200);
    fire_cycle = cycle;
    repeat (20) present(8'd100);

    // Probe row 40: bank 2, word 4c + 2, byte 0
    present(8'(4 * PROBE_ROW));
    probe_cycle = cycle;
    probe_word = 4 * ((probe_cycle - fire_cycle) / 2) + 2;
    $display("[%0t] probe presented in cycle %0d, column %0d, word %0d", $time, probe_cycle, (probe_cycle - fire_cycle) / 2, probe_word);
    repeat (40) present(8'd100);

    if (write_cycle < 0) begin
      $display("LATENCY FAIL: no write of the probe's bin within 40 cycles");
    end else begin
      latency = write_cycle - probe_cycle;
      $display("sample to bin write: %0d cycles, limit %0d", latency, LIMIT);
      if (latency <= LIMIT) $display("LATENCY PASS");
      else $display("LATENCY FAIL");
    end
    $finish;
  end

endmodule

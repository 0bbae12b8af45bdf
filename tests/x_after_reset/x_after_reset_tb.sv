// Control outputs after reset

`timescale 1ns/1ps

module x_after_reset_tb;

  logic [3:0]  ch_clk;
  logic        disp_clk;
  logic        apb_clk;
  logic        disp_rst_n;
  logic        apb_rst_n;
  logic [63:0] axis_tdata;
  logic        axis_tvalid;
  logic        axis_tlast;
  logic [1:0]  axis_tid;
  logic [1:0]  axis_tuser;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        trig_in_ack;
  logic        trig_out_req;
  logic [3:0]  adc_stop_ack;
  logic [9:0]  scan_out;
  logic        release_value;
  integer      failures;
  integer      checks;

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
    .test_mode(1'b0),
    .scan_in(10'd0),
    .scan_out(scan_out)
  );

  // Clocks at their own periods and phases
  initial begin
    ch_clk = 4'd0;
    disp_clk = 1'b0;
    apb_clk = 1'b0;
  end

  always #4.255 ch_clk[0] = ~ch_clk[0];

  initial begin
    #0.6;
    forever #4.255 ch_clk[1] = ~ch_clk[1];
  end

  initial begin
    #1.3;
    forever #4.255 ch_clk[2] = ~ch_clk[2];
  end

  initial begin
    #2.1;
    forever #4.255 ch_clk[3] = ~ch_clk[3];
  end
  always #5.0 disp_clk = ~disp_clk;
  always #10.0 apb_clk = ~apb_clk;

  // Check that no control output is unknown
  task check_outputs(input [8*24-1:0] moment);
    begin
      checks = checks + 1;
      if ((^{axis_tvalid, axis_tlast, apb_pready, apb_pslverr, trig_in_ack, trig_out_req, adc_stop_ack}) === 1'bx) begin
        failures = failures + 1;
        $display("[%0t] %0s: unknown control output: tvalid %b tlast %b pready %b pslverr %b trig_in_ack %b trig_out_req %b adc_stop_ack %b",
                 $time, moment, axis_tvalid, axis_tlast, apb_pready, apb_pslverr, trig_in_ack, trig_out_req, adc_stop_ack);
      end
    end
  endtask

  initial begin
    failures = 0;
    checks = 0;

    // Skip the reset pulse with +no_reset to show that the check fails
    release_value = 1'b1;
    apb_rst_n = $test$plusargs("no_reset") ? 1'b1 : 1'b0;
    disp_rst_n = apb_rst_n;
    $display("[%0t] resets %0s", $time, apb_rst_n ? "left high" : "asserted");

    // Let some edges pass under reset
    #200;

    // Release and check for two microseconds
    @(negedge apb_clk);
    apb_rst_n = release_value;
    disp_rst_n = release_value;
    $display("[%0t] resets released", $time);
    repeat (100) begin
      #20;
      check_outputs("after release");
    end
    $display("[%0t] %0d checks, %0d with unknown outputs", $time, checks, failures);
    if (failures == 0) $display("X_AFTER_RESET PASS");
    else $display("X_AFTER_RESET FAIL");
    $finish;
  end

endmodule

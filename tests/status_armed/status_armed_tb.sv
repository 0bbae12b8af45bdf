// STATUS bit 5 (armed) at the register file alone
// Drives each channel's armed and stopped inputs through all four pairs, with
// the other status inputs varied, and reads STATUS over APB once the
// synchronizers have settled. Bit 5 of byte K must read armed K AND NOT
// stopped K, the stopped, ADC-stop and half bits their inputs, and bits 7:6
// zero. A second pass reads STATUS back to back after a change of armed
// alone, and bounds the lag at two reads (a read takes two apb_clk cycles).
// The full bench cannot tell the AND with the running state from the armed
// state alone, since a stop takes the trigger out of its armed state before
// the stopped bit rises; this bench drives the two inputs independently.

`timescale 1ns / 1ps

module status_armed_tb;
  import acq_pkg::*;

  logic                      clk = 1'b0;
  logic                      rst_n = 1'b0;
  logic [11:0]               paddr = '0;
  logic                      psel = 1'b0;
  logic                      penable = 1'b0;
  logic                      pwrite = 1'b0;
  logic [31:0]               pwdata = '0;
  logic [3:0]                pstrb = '0;
  logic [31:0]               prdata;
  logic                      pready;
  logic                      pslverr;
  logic [CHANNELS-1:0]       adc_stop_req = '0;
  logic [CHANNELS-1:0]       stopped = '1;
  logic [CHANNELS-1:0]       armed = '0;
  logic [CHANNELS-1:0]       half_sync = '0;

  int errors = 0;
  int reads = 0;

  always #4.255 clk = !clk;

  apb_regs u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .pstrb(pstrb),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .adc_stop_req(adc_stop_req),
    .stopped(stopped),
    .armed(armed),
    .bridge_done('0),
    .bridge_closing('0),
    .bridge_closed('0),
    .req_channel(),
    .req_offset(),
    .req_wdata(),
    .req_strb(),
    .req_write(),
    .req_access(),
    .req_operation(),
    .channel_return('0),
    .swap_pending('0),
    .half_sync(half_sync),
    .trig_out_enable(),
    .trig_out_channel()
  );

  // One APB read of STATUS (global word 1), setup and access phases
  task automatic read_status(output logic [31:0] value);
    @(negedge clk);
    paddr   = 12'h004;
    pwrite  = 1'b0;
    psel    = 1'b1;
    penable = 1'b0;
    @(negedge clk);
    penable = 1'b1;
    while (!pready) @(negedge clk);
    value = prdata;
    if (pslverr) begin
      $display("ERROR: STATUS read answered with PSLVERR");
      errors++;
    end
    @(posedge clk);
    #0.1;
    psel    = 1'b0;
    penable = 1'b0;
    reads++;
  endtask

  task automatic check_byte(input int k, input logic [31:0] value, input string when);
    logic [7:0] got;
    logic [7:0] want_mask;
    logic [7:0] want;
    got       = value[8*k +: 8];
    want_mask = 8'b1110_1110;
    want      = {2'b00, armed[k] && !stopped[k], 1'b0, half_sync[k], adc_stop_req[k], stopped[k], 1'b0};
    if ((got & want_mask) !== (want & want_mask)) begin
      $display("ERROR: %s: STATUS byte %0d reads %08b, expected %08b in bits 7:5 and 3:1 (armed %b, stopped %b)",
               when, k, got, want, armed[k], stopped[k]);
      errors++;
    end
  endtask

  logic [31:0] value;
  int seen;
  int longest = 0;

  initial begin
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    // Every pair of armed and stopped on each channel, with the other channels
    // and the other status inputs in changing states
    for (int pass = 0; pass < 64; pass++) begin
      @(negedge clk);
      for (int k = 0; k < CHANNELS; k++) begin
        armed[k]        = pass[(2*k) % 6] ^ pass[5];
        stopped[k]      = pass[(2*k + 1) % 6];
        adc_stop_req[k] = pass[(k + 2) % 6];
        half_sync[k]  = pass[(k + 3) % 6] ^ pass[0];
      end
      repeat (3) @(posedge clk);
      read_status(value);
      for (int k = 0; k < CHANNELS; k++) check_byte(k, value, $sformatf("pass %0d", pass));
    end

    // The lag after a change of armed alone, channel by channel, both directions
    for (int k = 0; k < CHANNELS; k++) begin
      for (int rise = 1; rise >= 0; rise--) begin
        @(negedge clk);
        stopped = '0;
        armed   = rise ? '0 : '1;
        repeat (4) @(posedge clk);
        @(negedge clk);
        armed[k] = rise[0];
        seen = 0;
        for (int read_count = 0; read_count < 6 && !seen; read_count++) begin
          read_status(value);
          if (value[8*k + 5] === rise[0]) seen = read_count + 1;
        end
        if (!seen) begin
          $display("ERROR: channel %0d: bit 5 did not follow armed going to %0d within six reads", k, rise);
          errors++;
        end else if (seen > longest) begin
          longest = seen;
        end
        if (seen > 2) begin
          $display("ERROR: channel %0d: bit 5 followed armed going to %0d only at read %0d", k, rise, seen);
          errors++;
        end
      end
    end

    $display("status_armed: %0d STATUS reads, bit 5 followed armed by read %0d at the latest, %0d errors", reads, longest, errors);
    if (errors == 0) $display("STATUS_ARMED PASS");
    else $display("STATUS_ARMED FAIL");
    $finish;
  end
endmodule

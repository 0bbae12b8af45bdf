// Scan shift through every chain

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = `CHAINS;
  localparam real PERIOD = 40.0;

  logic clock = 1'b0;
  logic reset_n = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `DUT dut (
`include "ports.svh"
  );

  always #(PERIOD / 2) clock = ~clock;

  int lengths[CHAINS];
  int unknowns[CHAINS];
  int longest;
  int cycles;
  int failures;
  localparam int MOST_CYCLES = 16384;
  bit [MOST_CYCLES-1:0] sent[CHAINS];
  bit [MOST_CYCLES-1:0] seen[CHAINS];
  logic [31:0] lfsr[CHAINS];

  initial begin
    // Read the chain lengths from the netlist
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length)) begin
        $display("SCAN_SHIFT FAIL no length for chain %0d", chain);
        $finish;
      end
      lengths[chain] = length;
      unknowns[chain] = 0;
      if (lengths[chain] > longest) longest = lengths[chain];
      lfsr[chain] = 32'hace1_0001 + 32'h9e37 * chain;
    end
    cycles = longest + 256;
    if (cycles > MOST_CYCLES) begin
      $display("SCAN_SHIFT FAIL chain of %0d flops is longer than the bench records", longest);
      $finish;
    end
    $display("scan_shift: %0d chains, longest %0d flops, %0d shift cycles at %0.0f ns", CHAINS, longest, cycles, PERIOD);

    // Reset from the pins in test mode, then release
    repeat (4) @(negedge clock);
    reset_n = 1'b1;
    repeat (2) @(negedge clock);

    // Shift a one, then a pseudo-random pattern, and record what leaves
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        seen[chain][cycle] = scan_out[chain] === 1'b1;
        if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1 && cycle >= lengths[chain]) begin
          if (unknowns[chain] == 0) $display("scan_shift: chain %0d unknown from cycle %0d", chain, cycle);
          unknowns[chain]++;
        end
        value = cycle == 0 ? 1'b1 : cycle < 8 ? 1'b0 : lfsr[chain][0];
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = value;
        sent[chain][cycle] = value;
      end
    end

    // Compare each chain's output with its input, the chain length later
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int arrival;
      int mismatches;
      arrival = -1;
      for (int cycle = 0; cycle < cycles && arrival < 0; cycle++) begin
        if (seen[chain][cycle]) arrival = cycle;
      end
      mismatches = 0;
      for (int cycle = lengths[chain]; cycle < cycles; cycle++) begin
        if (seen[chain][cycle] != sent[chain][cycle - lengths[chain]]) mismatches++;
      end
      if (arrival == lengths[chain] && mismatches == 0) begin
        $display("PASS  chain %0d: first bit out after %0d cycles, %0d flops on the chain, %0d bits match",
                 chain, arrival, lengths[chain], cycles - lengths[chain]);
      end else begin
        $display("FAIL  chain %0d: first bit out after %0d cycles, %0d flops on the chain, %0d of %0d bits differ, %0d unknown",
                 chain, arrival, lengths[chain], mismatches, cycles - lengths[chain], unknowns[chain]);
        failures++;
      end
    end
    if (failures == 0) $display("SCAN_SHIFT PASS %0d chains", CHAINS);
    else $display("SCAN_SHIFT FAIL %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule

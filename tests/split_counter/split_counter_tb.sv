// Drop counter saturation and settling

`timescale 1ns/1ps

module split_counter_tb;

  import acq_pkg::*;

  localparam int COUNT_BITS = $clog2(LANES + 1);
  localparam int WIDTH      = 32;
  localparam int LOW_BITS   = 8;
  localparam longint TOP    = (longint'(1) << WIDTH) - 1;

  logic                  clk;
  logic                  rst_n;
  logic                  clear;
  logic [COUNT_BITS-1:0] step;
  logic [WIDTH-1:0]      value;
  logic                  busy;

  split_counter #(
    .WIDTH    (WIDTH),
    .LOW_BITS (LOW_BITS),
    .STEP_BITS(COUNT_BITS)
  ) dut (
    .clk  (clk),
    .rst_n(rst_n),
    .clear(clear),
    .step (step),
    .value(value),
    .busy (busy)
  );

  // Reference: the exact count, the value one cycle behind it, held for
  // one more cycle after the low part wraps, and pinned once past the top
  longint      count;
  bit          wrapped;
  bit          settling;
  bit          pinned;
  logic [31:0] shown;

  logic [31:0] deposit_value;

  int checks;
  int errors;
  int cycles;
  int saturated_cycles;
  int carries_seen;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    #5ms;
    $display("split_counter: watchdog at %0t", $time);
    $display("SPLIT_COUNTER FAIL");
    $finish;
  end

  function automatic bit busy_expected();
    return step != '0 || wrapped || settling;
  endfunction

  function automatic void model_edge(bit clear_now, int step_now);
    if (clear_now) begin
      count = 0;
      wrapped = 0;
      settling = 0;
      pinned = 0;
      shown = 0;
      return;
    end
    settling = step_now != 0 || wrapped;
    if (pinned) begin
      wrapped = 0;
      shown = '1;
    end else begin
      pinned = wrapped && count > TOP;
      if (!wrapped) shown = 32'(count);
      wrapped = (count % (1 << LOW_BITS)) + step_now >= (1 << LOW_BITS);
      if (wrapped) carries_seen++;
    end
    count += step_now;
  endfunction

  task automatic check(string where);
    checks++;
    if (value !== shown || busy !== busy_expected()) begin
      errors++;
      if (errors <= 20) begin
        $display("[%0t] %s: value %h busy %b, expected %h busy %b (count %0h, step %0d)",
                 $time, where, value, busy, shown, busy_expected(), count, step);
      end
    end
  endtask

  // One cycle: inputs after the falling edge, outputs checked, model stepped on the rising edge
  task automatic tick(int step_now, bit clear_now, string where);
    @(negedge clk);
    step = COUNT_BITS'(step_now);
    clear = clear_now;
    #1;
    check(where);
    @(posedge clk);
    model_edge(clear_now, step_now);
    cycles++;
    if (value === '1 && pinned) saturated_cycles++;
  endtask

  task automatic idle(int count_cycles, string where);
    repeat (count_cycles) tick(0, 0, where);
  endtask

  // Put a count into the counter's registers while it is quiet
  task automatic deposit(longint start);
    @(negedge clk);
    step = '0;
    clear = 1'b0;
    deposit_value = start[WIDTH-1:0];
    force dut.low = deposit_value[LOW_BITS-1:0];
    force dut.high = deposit_value[WIDTH-1:LOW_BITS];
    force dut.value = deposit_value;
    force dut.carry = 1'b0;
    force dut.saturated = 1'b0;
    force dut.settling = 1'b0;
    #1;
    release dut.low;
    release dut.high;
    release dut.value;
    release dut.carry;
    release dut.saturated;
    release dut.settling;
    count = start;
    wrapped = 0;
    settling = 0;
    pinned = 0;
    shown = 32'(start);
    @(posedge clk);
    model_edge(0, 0);
    $display("split_counter: count set to %h", start[31:0]);
  endtask

  // Random steps, some of them zero
  task automatic run_random(int count_cycles, int seed, string where);
    int unsigned state;
    int step_now;
    state = seed;
    for (int i = 0; i < count_cycles; i++) begin
      state = state * 32'd1664525 + 32'd1013904223;
      step_now = (state[31:28] < 4) ? 0 : int'(state[19:16]);
      tick(step_now, 0, where);
    end
  endtask

  initial begin
    checks = 0;
    errors = 0;
    cycles = 0;
    saturated_cycles = 0;
    carries_seen = 0;
    count = 0;
    wrapped = 0;
    settling = 0;
    pinned = 0;
    shown = 0;
    step = '0;
    clear = 1'b0;

    // Reset
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("split_counter: reset released, step width %0d bits", COUNT_BITS);

    // Count from zero through several low-part carries
    idle(2, "after reset");
    run_random(600, 7, "from zero");
    idle(4, "settle from zero");
    $display("split_counter: %0d cycles from zero, count %0d, value %0d, %0d carries", cycles, count, value, carries_seen);

    // Single steps across one carry, then the largest step across the next
    deposit(32'h0000_01FE);
    tick(1, 0, "step to 0x1FF");
    idle(3, "settle at 0x1FF");
    tick(1, 0, "carry at 0x200");
    idle(4, "settle after a carry");
    deposit(32'h00FF_FFF8);
    tick(15, 0, "carry into bit 24");
    idle(4, "settle after bit 24");
    if (value !== 32'h0100_0007) begin
      errors++;
      $display("split_counter: value %h after 0x00FFFFF8 + 15, expected 01000007", value);
    end

    // Land on the top without passing it
    deposit(32'hFFFF_FFF0);
    tick(15, 0, "step onto the top");
    idle(3, "rest on the top");
    $display("split_counter: value %h on the top", value);
    if (value !== 32'hFFFF_FFFF) begin
      errors++;
      $display("split_counter: value %h after 0xFFFFFFF0 + 15, expected FFFFFFFF", value);
    end

    // Pass the top by one and keep counting
    tick(1, 0, "pass the top by one");
    idle(4, "settle past the top");
    run_random(400, 11, "saturated");
    idle(4, "settle saturated");
    $display("split_counter: value %h after 400 more cycles past the top", value);
    if (value !== 32'hFFFF_FFFF) begin
      errors++;
      $display("split_counter: value %h left the top", value);
    end

    // Clear from saturation, then count again
    tick(0, 1, "clear from saturation");
    idle(2, "after the clear");
    $display("split_counter: value %h after the clear", value);
    run_random(300, 13, "after saturation");
    idle(4, "settle after saturation");

    // Pass the top in one large step while busy, and clear with a step in the same cycle
    deposit(32'hFFFF_FFF5);
    run_random(40, 17, "across the top");
    tick(9, 1, "clear with a step");
    tick(9, 0, "first step after the clear");
    idle(4, "settle after the clear");

    // Clear while a carry is pending
    deposit(32'h1234_56FC);
    tick(8, 0, "carry before a clear");
    tick(0, 1, "clear under a carry");
    idle(4, "after a clear under a carry");

    // Reach the top from below with steady steps
    deposit(32'hFFFF_FF00);
    repeat (40) tick(8, 0, "steady steps to the top");
    idle(4, "settle at the top");
    if (value !== 32'hFFFF_FFFF) begin
      errors++;
      $display("split_counter: value %h after steady steps past the top", value);
    end

    $display("split_counter: %0d cycles, %0d checks, %0d carries, %0d cycles saturated, %0d errors",
             cycles, checks, carries_seen, saturated_cycles, errors);
    if (errors == 0 && saturated_cycles > 0) $display("SPLIT_COUNTER PASS");
    else $display("SPLIT_COUNTER FAIL");
    $finish;
  end

endmodule

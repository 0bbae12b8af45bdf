// Trigger detection across lanes

module trigger_detect #(
  parameter int LANES = 8
) (
  input  logic             primed,
  input  logic             falling,
  input  logic [LANES-1:0] below_low,
  input  logic [LANES-1:0] above_high,
  output logic             fire,
  output logic [3:0]       fire_lane,
  output logic             primed_after
);

  logic [LANES-1:0] prime_bits;
  logic [LANES-1:0] fire_bits;
  logic [LANES-1:0] primed_before;
  logic [LANES-1:0] lane_fires;

  // Swap the levels for the falling slope
  assign prime_bits = falling ? above_high : below_low;
  assign fire_bits  = falling ? below_low : above_high;

  // Carry the primed state from the older lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_prefix
    if (lane == 0) begin : g_first
      assign primed_before[lane] = primed;
    end else begin : g_later
      assign primed_before[lane] = primed | (|prime_bits[lane-1:0]);
    end
  end

  assign lane_fires   = fire_bits & primed_before;
  assign fire         = |lane_fires;
  assign primed_after = primed | (|prime_bits);

  // Pick the oldest firing lane
  always_comb begin
    fire_lane = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_fires[lane]) begin
        fire_lane = 4'(lane);
      end
    end
  end

endmodule

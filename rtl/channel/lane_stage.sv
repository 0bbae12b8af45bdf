// Sample port and lane stage

module lane_stage
  import acq_pkg::*;
#(
  localparam int PAIRS = (LANES + 1) / 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [8*LANES-1:0]    smp_data,
  input  logic                  smp_valid,
  input  logic                  port_open,
  input  logic [7:0]            level_low,
  input  logic [7:0]            level_high,
  output logic                  port_valid,
  output logic                  lane_valid,
  output logic [LANES-1:0][7:0] lane_samples,
  output logic [LANES-1:0]      lane_below,
  output logic [LANES-1:0]      lane_above,
  output logic [PAIRS-1:0][7:0] pair_minimum,
  output logic [PAIRS-1:0][7:0] pair_maximum
);

  logic [LANES-1:0][7:0] port_samples;
  logic [LANES-1:0]      below_low;
  logic [LANES-1:0]      above_high;
  logic [PAIRS-1:0][7:0] first_minimum;
  logic [PAIRS-1:0][7:0] first_maximum;

  // Register the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      lane_valid <= 1'b0;
    end else begin
      port_valid <= smp_valid;
      lane_valid <= port_valid & port_open;
    end
  end

  always_ff @(posedge clk) begin
    port_samples <= smp_data;
  end

  // Compare against the trigger levels
  for (genvar lane = 0; lane < LANES; lane++) begin : g_level
    assign below_low[lane]  = port_samples[lane] < level_low;
    assign above_high[lane] = port_samples[lane] > level_high;
  end

  // Reduce neighbouring lanes
  extreme_reduce #(
    .INPUTS(LANES),
    .LEVELS(1)
  ) u_pairs (
    .minimum_in (port_samples),
    .maximum_in (port_samples),
    .minimum_out(first_minimum),
    .maximum_out(first_maximum)
  );

  always_ff @(posedge clk) begin
    lane_samples <= port_samples;
    lane_below   <= below_low;
    lane_above   <= above_high;
    pair_minimum <= first_minimum;
    pair_maximum <= first_maximum;
  end

endmodule

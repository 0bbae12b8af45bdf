// Minimum and maximum tree

module extreme_reduce #(
  parameter  int INPUTS  = 8,
  parameter  int LEVELS  = 1,
  localparam int OUTPUTS = (INPUTS + (1 << LEVELS) - 1) >> LEVELS
) (
  input  logic [INPUTS-1:0][7:0]  minimum_in,
  input  logic [INPUTS-1:0][7:0]  maximum_in,
  output logic [OUTPUTS-1:0][7:0] minimum_out,
  output logic [OUTPUTS-1:0][7:0] maximum_out
);

  localparam int PAIRS = (INPUTS + 1) / 2;

  logic [PAIRS-1:0][7:0] pair_minimum;
  logic [PAIRS-1:0][7:0] pair_maximum;

  // Combine neighbours
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    if (2 * pair + 1 < INPUTS) begin : g_two
      assign pair_minimum[pair] = (minimum_in[2*pair+1] < minimum_in[2*pair]) ? minimum_in[2*pair+1] : minimum_in[2*pair];
      assign pair_maximum[pair] = (maximum_in[2*pair+1] > maximum_in[2*pair]) ? maximum_in[2*pair+1] : maximum_in[2*pair];
    end else begin : g_one
      assign pair_minimum[pair] = minimum_in[2*pair];
      assign pair_maximum[pair] = maximum_in[2*pair];
    end
  end

  // Repeat for the remaining levels
  if (LEVELS == 1) begin : g_last
    assign minimum_out = pair_minimum;
    assign maximum_out = pair_maximum;
  end else begin : g_next
    extreme_reduce #(
      .INPUTS(PAIRS),
      .LEVELS(LEVELS - 1)
    ) u_next (
      .minimum_in (pair_minimum),
      .maximum_in (pair_maximum),
      .minimum_out(minimum_out),
      .maximum_out(maximum_out)
    );
  end

endmodule

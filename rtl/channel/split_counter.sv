// Saturating split counter

module split_counter #(
  parameter int WIDTH     = 32,
  parameter int LOW_BITS  = 8,
  parameter int STEP_BITS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,
  input  logic [STEP_BITS-1:0] step,
  output logic [WIDTH-1:0]     value,
  output logic                 busy
);

  localparam int HIGH_BITS = WIDTH - LOW_BITS;

  logic [LOW_BITS-1:0]  low;
  logic                 carry;
  logic [HIGH_BITS-1:0] high;
  logic                 saturated;
  logic                 settling;

  // The high part takes the low part's carry one cycle late, so the
  // visible value holds while a carry is pending and never reads short.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low       <= '0;
      carry     <= 1'b0;
      high      <= '0;
      saturated <= 1'b0;
      settling  <= 1'b0;
      value     <= '0;
    end else if (clear) begin
      low       <= '0;
      carry     <= 1'b0;
      high      <= '0;
      saturated <= 1'b0;
      settling  <= 1'b0;
      value     <= '0;
    end else begin
      if (saturated) begin
        carry <= 1'b0;
        value <= '1;
      end else begin
        {carry, low} <= {1'b0, low} + (LOW_BITS + 1)'(step);
        high         <= high + HIGH_BITS'(carry);
        saturated    <= (&high) & carry;
        if (!carry) begin
          value <= {high, low};
        end
      end

      settling <= (step != '0) | carry;
    end
  end

  assign busy = (step != '0) | carry | settling;

endmodule

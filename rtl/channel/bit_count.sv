// Bit count tree

module bit_count #(
  parameter  int WIDTH      = 8,
  localparam int COUNT_BITS = $clog2(WIDTH + 1)
) (
  input  logic [WIDTH-1:0]      bits,
  output logic [COUNT_BITS-1:0] count
);

  if (WIDTH == 1) begin : g_leaf
    assign count = bits;
  end else begin : g_split
    localparam int LOW_WIDTH  = WIDTH / 2;
    localparam int HIGH_WIDTH = WIDTH - LOW_WIDTH;

    logic [$clog2(LOW_WIDTH + 1)-1:0]  low_count;
    logic [$clog2(HIGH_WIDTH + 1)-1:0] high_count;

    bit_count #(.WIDTH(LOW_WIDTH)) u_low (
      .bits (bits[LOW_WIDTH-1:0]),
      .count(low_count)
    );

    bit_count #(.WIDTH(HIGH_WIDTH)) u_high (
      .bits (bits[WIDTH-1:LOW_WIDTH]),
      .count(high_count)
    );

    assign count = COUNT_BITS'(low_count) + COUNT_BITS'(high_count);
  end

endmodule

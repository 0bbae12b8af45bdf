// Bank read, forward, add and write

module bank_update
  import acq_pkg::*;
#(
  localparam int COUNT_BITS = $clog2(LANES + 1)
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       flush,
  input  logic                       issue_valid,
  input  logic [8:0]                 issue_address,
  input  logic [3:0][COUNT_BITS-1:0] issue_increments,
  input  logic                       tile_read,
  input  logic [8:0]                 tile_read_address,
  input  logic                       tile_clear,
  input  logic [8:0]                 tile_clear_address,
  output logic [31:0]                read_data,
  output logic                       busy
);

  logic                       read_valid;
  logic [8:0]                 read_address;
  logic [3:0][COUNT_BITS-1:0] read_increments;
  logic                       read_match_recent;
  logic                       read_match_older;
  logic                       write_valid;
  logic [8:0]                 write_address;
  logic [3:0][COUNT_BITS-1:0] write_increments;
  logic                       use_recent;
  logic                       use_older;
  logic                       use_memory;
  logic [31:0]                recent_word;
  logic [31:0]                older_word;
  logic [31:0]                sram_data;
  logic [31:0]                base_word;
  logic [3:0][7:0]            updated_word;
  logic [31:0]                write_word;
  logic                       match_recent;
  logic                       match_older;

  // Compare with the two updates still in flight. The one in the write
  // stage lands on the same edge as this read, which the macro does not
  // resolve, so its result is always taken from the forward path.
  assign match_recent = issue_valid & read_valid & (issue_address == read_address);
  assign match_older  = issue_valid & write_valid & (issue_address == write_address);

  sram_2p_512x32 u_bank (
    .clk         (clk),
    .read_enable (issue_valid | tile_read),
    .read_addr   (tile_read ? tile_read_address : issue_address),
    .read_data   (sram_data),
    .write_enable(write_valid | tile_clear),
    .write_addr  (tile_clear ? tile_clear_address : write_address),
    .write_data  (write_word)
  );

  // Track the update through read and write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      read_valid  <= ~flush & issue_valid;
      write_valid <= ~flush & read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_address      <= issue_address;
    read_increments   <= issue_increments;
    read_match_recent <= match_recent;
    read_match_older  <= match_older;
    write_address     <= read_address;
    write_increments  <= read_increments;
    use_recent        <= read_match_recent;
    use_older         <= ~read_match_recent & read_match_older;
    use_memory        <= ~read_match_recent & ~read_match_older;
  end

  // Capture the read data at the macro pins
  always_ff @(posedge clk) begin
    read_data <= sram_data;
  end

  // Take the newest copy of the word
  assign base_word = ({32{use_recent}} & recent_word)
                   | ({32{use_older}} & older_word)
                   | ({32{use_memory}} & read_data);

  // Add the four byte counts, stopping at 255
  for (genvar position = 0; position < 4; position++) begin : g_byte
    logic [8:0] sum;

    assign sum = {1'b0, base_word[8*position+:8]} + 9'(write_increments[position]);
    assign updated_word[position] = sum[8] ? 8'hFF : sum[7:0];
  end

  assign write_word = tile_clear ? 32'd0 : updated_word;

  always_ff @(posedge clk) begin
    recent_word <= updated_word;
    older_word  <= recent_word;
  end

  assign busy = read_valid | write_valid;

  // Port sharing
  assert property (@(posedge clk) disable iff (!rst_n) !(tile_read & issue_valid));
  assert property (@(posedge clk) disable iff (!rst_n) !(tile_clear & write_valid));

endmodule

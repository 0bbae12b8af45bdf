// Tile FIFO from a channel to the stream

module tile_fifo (
  // Channel side
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        push_last,
  input  logic [1:0]  push_user,
  output logic        ready,
  output logic        spare,
  output logic        abandon,
  output logic        empty,

  // Stream side
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        pop,
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic        word_last,
  output logic [1:0]  word_user,
  output logic        writer_reset
);

  // Cycles the channel side waits after it sees the stream reset end. The
  // first 8 abandon the open packet. The rest cover the stream side's
  // pointer reload (SETTLE_CYCLES) and its trip back through the 3-flop
  // synchronizer, so a reloaded pointer is never seen torn.
  localparam logic [3:0] HOLD_CYCLES = 4'd15;

  // Cycles the stream side waits after its reset before it reloads its
  // read pointer, so that the channel side has stopped writing and the
  // write pointer synchronizer has settled.
  localparam logic [2:0] SETTLE_CYCLES = 3'd7;

  logic [66:0] words [4];

  logic        reader_up;
  logic [2:0]  read_gray_sync;
  logic [3:0]  hold_count;
  logic        blocked;
  logic [2:0]  write_gray;
  logic [2:0]  write_binary;
  logic [2:0]  used;
  logic        write;

  logic        writer_up;
  logic [2:0]  write_gray_sync;
  logic [2:0]  settle_count;
  logic        reload;
  logic        frozen;
  logic [2:0]  read_gray;
  logic [2:0]  read_binary;

  function automatic logic [2:0] gray_to_binary(input logic [2:0] gray);
    gray_to_binary = {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  function automatic logic [2:0] binary_to_gray(input logic [2:0] binary);
    binary_to_gray = binary ^ (binary >> 1);
  endfunction

  // Synchronize the stream side's reset and read pointer
  sync_2ff u_reader_reset_sync (
    .clk(write_clk),
    .rst_n(write_rst_n),
    .d(read_rst_n),
    .q(reader_up)
  );

  sync_3ff #(
    .WIDTH(3)
  ) u_read_pointer_sync (
    .clk(write_clk),
    .rst_n(write_rst_n),
    .d(read_gray),
    .q(read_gray_sync)
  );

  // Count the hold after a reset of either side
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      hold_count <= HOLD_CYCLES;
    end else if (!reader_up) begin
      hold_count <= HOLD_CYCLES;
    end else if (hold_count != 4'd0) begin
      hold_count <= hold_count - 4'd1;
    end
  end

  // Block pointer use in the cycle the reset indication arrives
  assign blocked = !reader_up || hold_count != 4'd0;
  assign abandon = !reader_up || hold_count[3];

  // Count free slots
  assign write_binary = gray_to_binary(write_gray);
  assign used         = write_binary - gray_to_binary(read_gray_sync);
  assign ready        = !blocked && !used[2];
  assign spare        = !blocked && !used[2] && used[1:0] != 2'd3;
  assign empty        = blocked || write_gray == read_gray_sync;
  assign write        = push && ready;

  // Advance the write pointer
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_gray <= 3'd0;
    end else if (write) begin
      write_gray <= binary_to_gray(write_binary + 3'd1);
    end
  end

  // Store the word
  always_ff @(posedge write_clk) begin
    if (write) begin
      words[write_binary[1:0]] <= {push_user, push_last, push_data};
    end
  end

  // Synchronize the channel side's reset and write pointer
  sync_2ff u_writer_reset_sync (
    .clk(read_clk),
    .rst_n(read_rst_n),
    .d(write_rst_n),
    .q(writer_up)
  );

  sync_3ff #(
    .WIDTH(3)
  ) u_write_pointer_sync (
    .clk(read_clk),
    .rst_n(read_rst_n),
    .d(write_gray),
    .q(write_gray_sync)
  );

  // Settle after a reset of either side
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      settle_count <= SETTLE_CYCLES;
    end else if (!writer_up) begin
      settle_count <= SETTLE_CYCLES;
    end else if (settle_count != 3'd0) begin
      settle_count <= settle_count - 3'd1;
    end
  end

  // Remember that the stream side itself was reset
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      reload <= 1'b1;
    end else if (writer_up && settle_count == 3'd1) begin
      reload <= 1'b0;
    end
  end

  // Move the read pointer
  // After a channel reset the pointer restarts from zero with the write
  // pointer. After a stream reset it takes the settled write pointer, which
  // leaves the FIFO empty even while the channel clock is stopped.
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_gray <= 3'd0;
    end else if (!writer_up) begin
      read_gray <= 3'd0;
    end else if (settle_count == 3'd1 && reload) begin
      read_gray <= write_gray_sync;
    end else if (pop) begin
      read_gray <= binary_to_gray(read_binary + 3'd1);
    end
  end

  // Offer the oldest word
  assign frozen       = !writer_up || settle_count != 3'd0;
  assign read_binary  = gray_to_binary(read_gray);
  assign word_valid   = !frozen && read_gray != write_gray_sync;
  assign writer_reset = !writer_up;
  assign {word_user, word_last, word_data} = words[read_binary[1:0]];

endmodule

// Bank update queue

module bank_queue
  import acq_pkg::*;
#(
  localparam int COUNT_BITS = $clog2(LANES + 1)
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             flush,
  input  logic [2:0]                       push,
  input  logic [6:0]                       push_column,
  input  logic [2:0][3:0][COUNT_BITS-1:0]  push_increments,
  input  logic                             pop,
  output logic                             head_valid,
  output logic [8:0]                       head_address,
  output logic [3:0][COUNT_BITS-1:0]       head_increments,
  output logic [2:0]                       dropped,
  output logic                             busy
);

  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int FILL_BITS    = $clog2(QUEUE_DEPTH + 1);

  logic [QUEUE_DEPTH-1:0][8:0]                 entry_address;
  logic [QUEUE_DEPTH-1:0][3:0][COUNT_BITS-1:0] entry_increments;
  logic [POINTER_BITS-1:0]                     read_pointer;
  logic [POINTER_BITS-1:0]                     write_pointer;
  logic [FILL_BITS-1:0]                        fill;

  logic [2:0][1:0]              offset;
  logic [FILL_BITS-1:0]         room;
  logic [2:0]                   accept;
  logic [1:0]                   accepted;
  logic [2:0][POINTER_BITS-1:0] slot;

  // Queue the words behind each other, lowest row first
  assign offset[0] = 2'd0;
  assign offset[1] = {1'b0, push[0]};
  assign offset[2] = {1'b0, push[0]} + {1'b0, push[1]};

  // The head that leaves in this cycle frees its entry for the pushes
  assign room = FILL_BITS'(QUEUE_DEPTH) - fill + FILL_BITS'(pop);

  for (genvar word = 0; word < 3; word++) begin : g_word
    assign accept[word]  = ~flush & push[word] & (FILL_BITS'(offset[word]) < room);
    assign dropped[word] = ~flush & push[word] & ~accept[word];
    assign slot[word]    = write_pointer + POINTER_BITS'(offset[word]);
  end

  assign accepted = {1'b0, accept[0]} + {1'b0, accept[1]} + {1'b0, accept[2]};

  always_ff @(posedge clk) begin
    for (int word = 0; word < 3; word++) begin
      if (accept[word]) begin
        entry_address[slot[word]]    <= {push_column, 2'(word + 1)};
        entry_increments[slot[word]] <= push_increments[word];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      fill          <= '0;
    end else if (flush) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      fill          <= '0;
    end else begin
      read_pointer  <= read_pointer + POINTER_BITS'(pop);
      write_pointer <= write_pointer + POINTER_BITS'(accepted);
      fill          <= fill + FILL_BITS'(accepted) - FILL_BITS'(pop);
    end
  end

  assign head_valid      = fill != '0;
  assign head_address    = entry_address[read_pointer];
  assign head_increments = entry_increments[read_pointer];
  assign busy            = head_valid;

  // Queue bounds
  assert property (@(posedge clk) disable iff (!rst_n) fill <= FILL_BITS'(QUEUE_DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n) !pop | head_valid);

endmodule

// Staging queue ahead of the tile FIFO

module stage_queue
  import acq_pkg::*;
#(
  localparam int FILL_BITS = $clog2(STAGE_DEPTH + 1)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 cut,
  input  logic                 block,
  input  logic                 push_valid,
  input  logic [63:0]          push_data,
  input  logic                 push_first,
  input  logic                 push_last,
  input  logic                 push_beat,
  input  logic [4:0]           push_index,
  input  logic                 push_tile,
  input  logic [26:0]          live_fails,
  output logic [FILL_BITS-1:0] fill,
  output logic                 room_two,
  output logic [1:0]           lost_headers,
  output logic                 empty,
  output logic                 rd_valid,
  output logic [63:0]          rd_data,
  output logic                 rd_last,
  output logic [1:0]           rd_user,
  input  logic                 rd_ready,
  input  logic                 rd_spare,
  input  logic                 rd_abandon
);

  localparam int POINTER_BITS = $clog2(STAGE_DEPTH);

  logic [STAGE_DEPTH-1:0][63:0] entry_data;
  logic [STAGE_DEPTH-1:0][4:0]  entry_index;
  logic [STAGE_DEPTH-1:0]       entry_first;
  logic [STAGE_DEPTH-1:0]       entry_last;
  logic [STAGE_DEPTH-1:0]       entry_beat;
  logic [STAGE_DEPTH-1:0]       entry_tile;
  logic [STAGE_DEPTH-1:0]       entry_cut;
  logic [POINTER_BITS-1:0]      read_pointer;
  logic [POINTER_BITS-1:0]      write_pointer;

  logic        stream_open;
  logic        stream_tile;
  logic [31:0] sent_map;

  logic [STAGE_DEPTH-1:0][26:0] queued_fails;
  logic [STAGE_DEPTH-1:0]       queued_last;
  logic [STAGE_DEPTH-1:0]       queued_header;

  logic        head_last;
  logic        pop;
  logic        accept;
  logic [26:0] closing_fails;
  logic [1:0]  header_count;
  logic        cut_beat;
  logic [63:0] cut_data;

  // Send the head while the FIFO keeps a slot for a last beat
  assign head_last = entry_last[read_pointer];
  assign pop       = (fill != '0) & (head_last ? rd_ready : rd_spare) & ~rd_abandon & ~cut;
  assign rd_valid  = pop;
  assign rd_data   = entry_data[read_pointer];
  assign rd_last   = head_last;
  assign rd_user   = {entry_cut[read_pointer], entry_tile[read_pointer]};

  assign accept = push_valid & ~block & ~cut & ~rd_abandon;

  // Find the open packet's own closing beat and the queued sweep headers
  for (genvar offset = 0; offset < STAGE_DEPTH; offset++) begin : g_order
    logic [POINTER_BITS-1:0] slot;
    logic [63:0]             data;

    assign slot                  = read_pointer + POINTER_BITS'(offset);
    assign data                  = entry_data[slot];
    assign queued_fails[offset]  = data[58:32];
    assign queued_last[offset]   = (FILL_BITS'(offset) < fill) & entry_last[slot];
    assign queued_header[offset] = (FILL_BITS'(offset) < fill) & entry_first[slot] & ~entry_tile[slot];
  end

  always_comb begin
    closing_fails = live_fails;
    header_count  = '0;
    for (int offset = STAGE_DEPTH - 1; offset >= 0; offset--) begin
      if (queued_last[offset]) begin
        closing_fails = queued_fails[offset];
      end
    end
    for (int offset = 0; offset < STAGE_DEPTH; offset++) begin
      header_count = header_count + 2'(queued_header[offset]);
    end
  end

  // A cut closes the packet open on the stream side and drops the rest
  assign cut_beat     = cut & stream_open & ~rd_abandon;
  assign cut_data     = stream_tile ? 64'd0 : {1'b1, 4'd0, closing_fails, ~sent_map};
  assign lost_headers = (cut & ~rd_abandon) ? header_count : 2'd0;

  // Write the new beat behind the last one, or the cut beat at the start
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < STAGE_DEPTH; slot++) begin
      if (cut & (slot == 0)) begin
        entry_data[slot]  <= cut_data;
        entry_index[slot] <= '0;
      end else if (accept & (write_pointer == POINTER_BITS'(slot))) begin
        entry_data[slot]  <= push_data;
        entry_index[slot] <= push_index;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_first <= '0;
      entry_last  <= '0;
      entry_beat  <= '0;
      entry_tile  <= '0;
      entry_cut   <= '0;
    end else begin
      for (int slot = 0; slot < STAGE_DEPTH; slot++) begin
        if (cut & (slot == 0)) begin
          entry_first[slot] <= 1'b0;
          entry_last[slot]  <= 1'b1;
          entry_beat[slot]  <= 1'b0;
          entry_tile[slot]  <= stream_tile;
          entry_cut[slot]   <= 1'b1;
        end else if (accept & (write_pointer == POINTER_BITS'(slot))) begin
          entry_first[slot] <= push_first;
          entry_last[slot]  <= push_last;
          entry_beat[slot]  <= push_beat;
          entry_tile[slot]  <= push_tile;
          entry_cut[slot]   <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      fill          <= '0;
      stream_open   <= 1'b0;
      stream_tile   <= 1'b0;
      sent_map      <= '0;
    end else if (rd_abandon) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      fill          <= '0;
      stream_open   <= 1'b0;
    end else if (cut) begin
      read_pointer  <= '0;
      write_pointer <= POINTER_BITS'(cut_beat);
      fill          <= FILL_BITS'(cut_beat);
    end else begin
      read_pointer  <= read_pointer + POINTER_BITS'(pop);
      write_pointer <= write_pointer + POINTER_BITS'(accept);
      fill          <= fill + FILL_BITS'(accept) - FILL_BITS'(pop);

      // Follow the packet on the stream side
      if (pop) begin
        if (entry_first[read_pointer]) begin
          stream_open <= 1'b1;
          stream_tile <= entry_tile[read_pointer];
          sent_map    <= '0;
        end
        if (entry_beat[read_pointer]) begin
          sent_map[entry_index[read_pointer]] <= 1'b1;
        end
        if (head_last) begin
          stream_open <= 1'b0;
        end
      end
    end
  end

  assign room_two = fill <= FILL_BITS'(STAGE_DEPTH - 2);
  assign empty    = fill == '0;

  // No push into a full queue
  assert property (@(posedge clk) disable iff (!rst_n) !(accept & ~pop & (fill == FILL_BITS'(STAGE_DEPTH))));

endmodule

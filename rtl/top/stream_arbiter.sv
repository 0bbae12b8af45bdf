// Stream arbiter over the tile FIFOs

module stream_arbiter
  import acq_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Tile FIFO read sides
  input  logic [CHANNELS-1:0]       word_valid,
  input  logic [CHANNELS-1:0][63:0] word_data,
  input  logic [CHANNELS-1:0]       word_last,
  input  logic [CHANNELS-1:0][1:0]  word_user,
  input  logic [CHANNELS-1:0]       writer_reset,
  output logic [CHANNELS-1:0]       pop,

  // AXI4-Stream
  output logic [63:0]               axis_tdata,
  output logic                      axis_tvalid,
  input  logic                      axis_tready,
  output logic                      axis_tlast,
  output logic [1:0]                axis_tid,
  output logic [1:0]                axis_tuser
);

  logic [CHANNELS-1:0] open;
  logic [CHANNELS-1:0] packet_type;
  logic [CHANNELS-1:0] cut_owed;
  logic [CHANNELS-1:0] cut_wanted;
  logic [CHANNELS-1:0] request;
  logic [1:0]          last_grant;
  logic [1:0]          candidate;
  logic [1:0]          chosen;
  logic                any_request;
  logic                load;
  logic                cut;
  logic                beat_last;
  logic                beat_type;
  logic [63:0]         chosen_data;
  logic [1:0]          chosen_user;

  // Close an open packet of a channel in reset with a cut beat, owed until it loads, however long the
  // stream is stalled
  assign cut_wanted  = (writer_reset & open) | cut_owed;
  assign request     = word_valid | cut_wanted;
  assign any_request = |request;
  assign load        = !axis_tvalid || axis_tready;

  // Pick the next requester after the last grant
  always_comb begin
    chosen = last_grant;
    for (int step = CHANNELS; step >= 1; step--) begin
      candidate = last_grant + 2'(step);
      if (request[candidate]) begin
        chosen = candidate;
      end
    end
  end

  assign chosen_data = word_data[chosen];
  assign chosen_user = word_user[chosen];
  assign cut         = cut_wanted[chosen];
  assign beat_last   = cut || word_last[chosen];
  assign beat_type   = cut ? packet_type[chosen] : chosen_user[0];

  always_comb begin
    pop = '0;
    pop[chosen] = load && word_valid[chosen] && !cut;
  end

  // Register the beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axis_tvalid <= 1'b0;
      axis_tdata  <= '0;
      axis_tlast  <= 1'b0;
      axis_tid    <= '0;
      axis_tuser  <= '0;
      last_grant  <= '0;
    end else if (load) begin
      axis_tvalid <= any_request;
      if (any_request) begin
        axis_tdata  <= cut ? 64'd0 : chosen_data;
        axis_tlast  <= beat_last;
        axis_tid    <= chosen;
        axis_tuser  <= cut ? {1'b1, packet_type[chosen]} : chosen_user;
        last_grant  <= chosen;
      end
    end
  end

  // Track the open packet of each channel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open        <= '0;
      packet_type <= '0;
    end else if (load && any_request) begin
      open[chosen]        <= !beat_last;
      packet_type[chosen] <= beat_type;
    end
  end

  // Keep each owed cut until its beat loads; the cut beat pops no word of its channel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_owed <= '0;
    end else begin
      for (int k = 0; k < CHANNELS; k++) begin
        if (load && any_request && cut && chosen == 2'(k)) begin
          cut_owed[k] <= 1'b0;
        end else if (writer_reset[k] && open[k]) begin
          cut_owed[k] <= 1'b1;
        end
      end
    end
  end

endmodule

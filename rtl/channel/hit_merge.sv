// Lane merge and bank steering

module hit_merge
  import acq_pkg::*;
#(
  localparam int COUNT_BITS = $clog2(LANES + 1)
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  flush,
  input  logic [LANES-1:0][7:0]                 lane_samples,
  input  logic                                  count_now,
  input  logic                                  group_counted,
  input  logic [6:0]                            group_column,
  input  logic [LANES-1:0][7:0]                 stage_samples,
  output logic [BANKS-1:0]                      issue_valid,
  output logic [BANKS-1:0][8:0]                 issue_address,
  output logic [BANKS-1:0][3:0][COUNT_BITS-1:0] issue_increments,
  output logic [COUNT_BITS-1:0]                 dropped_hits,
  output logic                                  busy
);

  // A group of four rows holds its bank in bits 1:0 and its word in bits 3:2
  localparam int ROW_GROUPS = ROWS / 4;

  logic [LANES-1:0][ROW_GROUPS-1:0] group_hot;
  logic [LANES-1:0][3:0]            byte_hot;
  logic [ROW_GROUPS-1:0]            word_present;

  logic [BANKS-1:0][3:0][3:0][COUNT_BITS-1:0] row_count;

  logic [BANKS-1:0]                      direct_valid;
  logic [BANKS-1:0][8:0]                 direct_address;
  logic [BANKS-1:0][3:0][COUNT_BITS-1:0] direct_increments;

  logic [BANKS-1:0]                      head_valid;
  logic [BANKS-1:0][8:0]                 head_address;
  logic [BANKS-1:0][3:0][COUNT_BITS-1:0] head_increments;
  logic [BANKS-1:0]                      queue_busy;
  logic [BANKS-1:0][2:0]                 queue_dropped;

  logic [ROW_GROUPS-1:0] word_dropped;
  logic [ROW_GROUPS-1:0] drop_words;
  logic [LANES-1:0][3:0] drop_rows;
  logic [LANES-1:0]      lane_dropped;
  logic [COUNT_BITS-1:0] dropped_total;

  // Decode the row of every counted lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_decode
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        group_hot[lane] <= '0;
      end else if (count_now & ~flush) begin
        group_hot[lane] <= ROW_GROUPS'(1) << lane_samples[lane][7:4];
      end else begin
        group_hot[lane] <= '0;
      end
    end

    always_ff @(posedge clk) begin
      byte_hot[lane]  <= 4'(1) << lane_samples[lane][3:2];
      drop_rows[lane] <= stage_samples[lane][7:4];
    end
  end

  // Count the lanes on every row
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_rows
    for (genvar word = 0; word < 4; word++) begin : g_word
      for (genvar position = 0; position < 4; position++) begin : g_byte
        logic [LANES-1:0] row_match;

        for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
          assign row_match[lane] = group_hot[lane][4*word+bank] & byte_hot[lane][position];
        end

        bit_count #(.WIDTH(LANES)) u_row (
          .bits (row_match),
          .count(row_count[bank][word][position])
        );
      end
    end
  end

  always_comb begin
    word_present = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      word_present = word_present | group_hot[lane];
    end
  end

  // Steer each bank's words to the direct path or its queue
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [3:0]                      present;
    logic [3:0]                      lowest;
    logic [1:0]                      lowest_word;
    logic [3:0][COUNT_BITS-1:0]      lowest_increments;
    logic [2:0]                      queued;
    logic [2:0][3:0][COUNT_BITS-1:0] queued_increments;
    logic                            pop;

    for (genvar word = 0; word < 4; word++) begin : g_present
      assign present[word] = word_present[4*word+bank];
    end

    assign lowest[0] = present[0];
    assign lowest[1] = present[1] & ~present[0];
    assign lowest[2] = present[2] & ~|present[1:0];
    assign lowest[3] = present[3] & ~|present[2:0];

    assign lowest_word = {lowest[3] | lowest[2], lowest[3] | lowest[1]};

    always_comb begin
      lowest_increments = '0;
      for (int word = 0; word < 4; word++) begin
        if (lowest[word]) begin
          lowest_increments = lowest_increments | row_count[bank][word];
        end
      end
    end

    for (genvar word = 1; word < 4; word++) begin : g_queued
      assign queued[word-1]            = present[word] & ~lowest[word];
      assign queued_increments[word-1] = row_count[bank][word];
    end

    // Issue the direct word, else the queue head
    assign pop = head_valid[bank] & ~direct_valid[bank];

    bank_queue u_queue (
      .clk            (clk),
      .rst_n          (rst_n),
      .flush          (flush),
      .push           (queued),
      .push_column    (group_column),
      .push_increments(queued_increments),
      .pop            (pop),
      .head_valid     (head_valid[bank]),
      .head_address   (head_address[bank]),
      .head_increments(head_increments[bank]),
      .dropped        (queue_dropped[bank]),
      .busy           (queue_busy[bank])
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        direct_valid[bank] <= 1'b0;
      end else begin
        direct_valid[bank] <= ~flush & (|present);
      end
    end

    always_ff @(posedge clk) begin
      direct_address[bank]    <= {group_column, lowest_word};
      direct_increments[bank] <= lowest_increments;
    end

    assign issue_valid[bank]      = direct_valid[bank] | head_valid[bank];
    assign issue_address[bank]    = direct_valid[bank] ? direct_address[bank] : head_address[bank];
    assign issue_increments[bank] = direct_valid[bank] ? direct_increments[bank] : head_increments[bank];

    for (genvar word = 1; word < 4; word++) begin : g_dropped
      assign word_dropped[4*word+bank] = queue_dropped[bank][word-1];
    end
    assign word_dropped[bank] = 1'b0;
  end

  // Count the hits of the dropped words one cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_words   <= '0;
      dropped_hits <= '0;
    end else begin
      drop_words   <= word_dropped;
      dropped_hits <= dropped_total;
    end
  end

  // Select with a decoded row, so an unknown row before the first samples
  // meets a cleared drop vector and reads as no drop
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_drop
    assign lane_dropped[lane] = |(drop_words & (ROW_GROUPS'(1) << drop_rows[lane]));
  end

  bit_count #(.WIDTH(LANES)) u_dropped (
    .bits (lane_dropped),
    .count(dropped_total)
  );

  assign busy = group_counted | (|direct_valid) | (|queue_busy) | (|drop_words) | (dropped_hits != '0);

endmodule

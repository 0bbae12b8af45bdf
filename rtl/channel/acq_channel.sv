// Acquisition channel partition

module acq_channel
  import acq_pkg::*;
(
  // South edge
  input  logic                   ch_clk,
  input  logic [8*LANES-1:0]     smp_data,
  input  logic                   smp_valid,

  // Reset and clock stop
  input  logic                   rst_n,
  input  logic                   clk_en,
  input  logic                   stop_req,
  output logic                   idle,

  // Committed configuration, held while cfg_load is low
  input  logic                   cfg_load,
  input  logic [7:0]             cfg_level_low,
  input  logic [7:0]             cfg_level_high,
  input  logic                   cfg_falling,
  input  logic [1:0]             cfg_source,
  input  logic [1:0]             cfg_source_channel,
  input  logic [15:0]            cfg_decimation,
  input  logic [15:0]            cfg_sweeps,
  input  logic                   cfg_mask_enable,
  input  logic                   cfg_mask_half,

  // Mask writes
  input  logic                   mask_write,
  input  logic [7:0]             mask_addr,
  input  logic [15:0]            mask_data,

  // Status
  output logic                   stat_half,
  output logic                   stat_armed,
  output logic [31:0]            stat_drops,
  output logic [15:0]            stat_lost_packets,

  // Triggers
  input  logic                   trig_in,
  output logic                   trig_out,

  // Readout into the tile FIFO
  output logic                   rd_valid,
  output logic [63:0]            rd_data,
  output logic                   rd_last,
  output logic [1:0]             rd_user,
  input  logic                   rd_ready,
  input  logic                   rd_spare,
  input  logic                   rd_abandon,

  // Test
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int COUNT_BITS     = $clog2(LANES + 1);
  localparam int PAIRS          = (LANES + 1) / 2;
  localparam int INDEX_BITS     = 48;
  localparam int INDEX_LOW_BITS = 12;
  localparam int FILL_BITS      = $clog2(STAGE_DEPTH + 1);

  logic clk;

  // Configuration
  logic [7:0]  level_low;
  logic [7:0]  level_high;
  logic        falling;
  logic        routed;
  logic [15:0] decimation;
  logic [15:0] sweeps;
  logic        mask_enable;
  logic        half_committed;
  logic        restart;
  logic        initial_load;

  // Stop and cut
  logic stop_seen;
  logic stop_cut_done;
  logic stop_cut;
  logic cut;

  // Lanes
  logic                  port_valid;
  logic                  lane_valid;
  logic [LANES-1:0][7:0] lane_samples;
  logic [LANES-1:0]      lane_below;
  logic [LANES-1:0]      lane_above;
  logic [PAIRS-1:0][7:0] pair_minimum;
  logic [PAIRS-1:0][7:0] pair_maximum;

  // Control
  logic                                 count_now;
  logic                                 group_counted;
  logic [6:0]                           group_column;
  logic                                 group_first;
  logic                                 group_last;
  logic                                 group_start;
  logic                                 group_end;
  logic [3:0]                           group_lane;
  logic [INDEX_LOW_BITS-1:0]            group_index_low;
  logic                                 group_index_carry;
  logic [INDEX_BITS-INDEX_LOW_BITS-1:0] group_index_high;
  logic [11:0]                          group_sweep;
  logic [7:0]                           mask_read_address;
  logic                                 clearing;
  logic                                 readout_start;
  logic                                 drained;

  // Columns and mask
  logic [15:0]           mask_limits;
  logic                  mask_busy;
  logic [LANES-1:0][7:0] stage_samples;
  logic                  beat_ready;
  logic [4:0]            beat_index;
  logic [63:0]           beat_data;
  logic [26:0]           sweep_fails;

  // Banks
  logic [BANKS-1:0]                      issue_valid;
  logic [BANKS-1:0][8:0]                 issue_address;
  logic [BANKS-1:0][3:0][COUNT_BITS-1:0] issue_increments;
  logic [COUNT_BITS-1:0]                 dropped_hits;
  logic                                  merge_busy;
  logic [BANKS-1:0]                      tile_read;
  logic [8:0]                            tile_read_address;
  logic [BANKS-1:0]                      tile_clear;
  logic [8:0]                            tile_clear_address;
  logic [BANKS-1:0][31:0]                bank_data;
  logic [BANKS-1:0]                      bank_busy;

  // Drop counters
  logic [31:0] tile_drops;
  logic        tile_drops_busy;
  logic        total_drops_busy;

  // Packets
  logic                 sweep_push;
  logic [63:0]          sweep_data;
  logic                 sweep_first;
  logic                 sweep_last;
  logic                 sweep_beat;
  logic [4:0]           sweep_index;
  logic                 sweep_lost;
  logic                 packer_busy;
  logic                 tile_push;
  logic [63:0]          tile_data;
  logic                 tile_first;
  logic                 tile_last;
  logic                 reader_active;
  logic                 reader_done;
  logic                 reader_busy;
  logic [FILL_BITS-1:0] stage_fill;
  logic                 room_two;
  logic [1:0]           lost_headers;
  logic                 stage_empty;
  logic [2:0]           lost_step;
  logic                 quiet;

  // Gate the partition clock at its root
  clock_gate u_root_gate (
    .clk        (ch_clk),
    .enable     (clk_en),
    .test_enable(test_mode),
    .gated_clk  (clk)
  );

  channel_config u_config (
    .clk            (clk),
    .rst_n          (rst_n),
    .stop           (stop_seen),
    .cfg_load       (cfg_load),
    .cfg_level_low  (cfg_level_low),
    .cfg_level_high (cfg_level_high),
    .cfg_falling    (cfg_falling),
    .cfg_source     (cfg_source),
    .cfg_source_channel(cfg_source_channel),
    .cfg_decimation (cfg_decimation),
    .cfg_sweeps     (cfg_sweeps),
    .cfg_mask_enable(cfg_mask_enable),
    .cfg_mask_half  (cfg_mask_half),
    .level_low      (level_low),
    .level_high     (level_high),
    .falling        (falling),
    .routed         (routed),
    .decimation     (decimation),
    .sweeps         (sweeps),
    .mask_enable    (mask_enable),
    .half_committed (half_committed),
    .restart        (restart),
    .initial_load   (initial_load)
  );

  // Close the port and cut once a stop is seen
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_seen     <= 1'b0;
      stop_cut_done <= 1'b0;
    end else begin
      stop_seen     <= stop_seen | stop_req;
      stop_cut_done <= stop_seen;
    end
  end

  assign stop_cut = stop_seen & ~stop_cut_done;
  assign cut      = stop_cut | restart;

  lane_stage u_lanes (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_data    (smp_data),
    .smp_valid   (smp_valid),
    .port_open   (~stop_seen),
    .level_low   (level_low),
    .level_high  (level_high),
    .port_valid  (port_valid),
    .lane_valid  (lane_valid),
    .lane_samples(lane_samples),
    .lane_below  (lane_below),
    .lane_above  (lane_above),
    .pair_minimum(pair_minimum),
    .pair_maximum(pair_maximum)
  );

  sweep_control #(
    .INDEX_BITS    (INDEX_BITS),
    .INDEX_LOW_BITS(INDEX_LOW_BITS)
  ) u_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .flush            (restart),
    .stop             (stop_seen),
    .lane_valid       (lane_valid),
    .lane_below       (lane_below),
    .lane_above       (lane_above),
    .trig_in          (trig_in),
    .falling          (falling),
    .routed           (routed),
    .decimation       (decimation),
    .sweeps           (sweeps),
    .half_committed   (half_committed),
    .initial_load     (initial_load),
    .reader_done      (reader_done),
    .drained          (drained),
    .count_now        (count_now),
    .group_counted    (group_counted),
    .group_column     (group_column),
    .group_first      (group_first),
    .group_last       (group_last),
    .group_start      (group_start),
    .group_end        (group_end),
    .group_lane       (group_lane),
    .group_index_low  (group_index_low),
    .group_index_carry(group_index_carry),
    .group_index_high (group_index_high),
    .group_sweep      (group_sweep),
    .mask_read_address(mask_read_address),
    .clearing         (clearing),
    .readout_start    (readout_start),
    .half_active      (stat_half),
    .armed            (stat_armed),
    .trig_out         (trig_out)
  );

  mask_store u_mask (
    .clk         (clk),
    .rst_n       (rst_n),
    .read_enable (port_valid),
    .read_address(mask_read_address),
    .limits      (mask_limits),
    .mask_write  (mask_write),
    .mask_addr   (mask_addr),
    .mask_data   (mask_data),
    .busy        (mask_busy)
  );

  column_record u_columns (
    .clk          (clk),
    .rst_n        (rst_n),
    .flush        (restart),
    .lane_samples (lane_samples),
    .pair_minimum (pair_minimum),
    .pair_maximum (pair_maximum),
    .group_counted(group_counted),
    .group_first  (group_first),
    .group_last   (group_last),
    .group_start  (group_start),
    .group_column (group_column),
    .mask_limits  (mask_limits),
    .mask_enable  (mask_enable),
    .stage_samples(stage_samples),
    .beat_ready   (beat_ready),
    .beat_index   (beat_index),
    .beat_data    (beat_data),
    .sweep_fails  (sweep_fails)
  );

  hit_merge u_merge (
    .clk             (clk),
    .rst_n           (rst_n),
    .flush           (restart),
    .lane_samples    (lane_samples),
    .count_now       (count_now),
    .group_counted   (group_counted),
    .group_column    (group_column),
    .stage_samples   (stage_samples),
    .issue_valid     (issue_valid),
    .issue_address   (issue_address),
    .issue_increments(issue_increments),
    .dropped_hits    (dropped_hits),
    .busy            (merge_busy)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    bank_update u_bank (
      .clk               (clk),
      .rst_n             (rst_n),
      .flush             (restart),
      .issue_valid       (issue_valid[bank]),
      .issue_address     (issue_address[bank]),
      .issue_increments  (issue_increments[bank]),
      .tile_read         (tile_read[bank]),
      .tile_read_address (tile_read_address),
      .tile_clear        (tile_clear[bank]),
      .tile_clear_address(tile_clear_address),
      .read_data         (bank_data[bank]),
      .busy              (bank_busy[bank])
    );
  end

  // Count dropped hits per tile and since reset
  split_counter #(
    .WIDTH    (32),
    .LOW_BITS (8),
    .STEP_BITS(COUNT_BITS)
  ) u_tile_drops (
    .clk  (clk),
    .rst_n(rst_n),
    .clear(clearing | readout_start),
    .step (dropped_hits),
    .value(tile_drops),
    .busy (tile_drops_busy)
  );

  split_counter #(
    .WIDTH    (32),
    .LOW_BITS (8),
    .STEP_BITS(COUNT_BITS)
  ) u_total_drops (
    .clk  (clk),
    .rst_n(rst_n),
    .clear(1'b0),
    .step (dropped_hits),
    .value(stat_drops),
    .busy (total_drops_busy)
  );

  sweep_packer #(
    .INDEX_BITS    (INDEX_BITS),
    .INDEX_LOW_BITS(INDEX_LOW_BITS)
  ) u_packer (
    .clk              (clk),
    .rst_n            (rst_n),
    .abort            (cut),
    .block            (stop_seen),
    .rd_abandon       (rd_abandon),
    .group_start      (group_start),
    .group_end        (group_end),
    .group_lane       (group_lane),
    .group_index_low  (group_index_low),
    .group_index_carry(group_index_carry),
    .group_index_high (group_index_high),
    .group_sweep      (group_sweep),
    .beat_ready       (beat_ready),
    .beat_index       (beat_index),
    .beat_data        (beat_data),
    .sweep_fails      (sweep_fails),
    .room_two         (room_two),
    .push_valid       (sweep_push),
    .push_data        (sweep_data),
    .push_first       (sweep_first),
    .push_last        (sweep_last),
    .push_beat        (sweep_beat),
    .push_index       (sweep_index),
    .lost             (sweep_lost),
    .busy             (packer_busy)
  );

  // The tile waits until every update of its last sweep has landed
  assign drained = ~merge_busy & ~(|bank_busy) & ~packer_busy & ~tile_drops_busy & ~total_drops_busy;

  tile_reader u_reader (
    .clk               (clk),
    .rst_n             (rst_n),
    .flush             (restart),
    .stop              (stop_seen),
    .readout_start     (readout_start),
    .rd_abandon        (rd_abandon),
    .tile_drops        (tile_drops),
    .sweeps            (sweeps),
    .stage_fill        (stage_fill),
    .bank_data         (bank_data),
    .tile_read         (tile_read),
    .tile_read_address (tile_read_address),
    .tile_clear        (tile_clear),
    .tile_clear_address(tile_clear_address),
    .push_valid        (tile_push),
    .push_data         (tile_data),
    .push_first        (tile_first),
    .push_last         (tile_last),
    .active            (reader_active),
    .done              (reader_done),
    .busy              (reader_busy)
  );

  // Sweeps never overlap a readout, so the reader's mode picks the producer
  stage_queue u_stage (
    .clk         (clk),
    .rst_n       (rst_n),
    .cut         (cut),
    .block       (stop_seen),
    .push_valid  (sweep_push | tile_push),
    .push_data   (reader_active ? tile_data : sweep_data),
    .push_first  (reader_active ? tile_first : sweep_first),
    .push_last   (reader_active ? tile_last : sweep_last),
    .push_beat   (~reader_active & sweep_beat),
    .push_index  (sweep_index),
    .push_tile   (reader_active),
    .live_fails  (sweep_fails),
    .fill        (stage_fill),
    .room_two    (room_two),
    .lost_headers(lost_headers),
    .empty       (stage_empty),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .rd_last     (rd_last),
    .rd_user     (rd_user),
    .rd_ready    (rd_ready),
    .rd_spare    (rd_spare),
    .rd_abandon  (rd_abandon)
  );

  // Count sweep packets dropped whole
  assign lost_step = 3'(sweep_lost) + 3'(lost_headers);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_lost_packets <= '0;
    end else if (lost_step != '0) begin
      if (stat_lost_packets > 16'hFFFF - 16'(lost_step)) begin
        stat_lost_packets <= 16'hFFFF;
      end else begin
        stat_lost_packets <= stat_lost_packets + 16'(lost_step);
      end
    end
  end

  // Report idle once everything after the stop has drained
  assign quiet = ~merge_busy & ~(|bank_busy) & ~reader_busy & ~packer_busy & stage_empty
               & ~mask_busy & ~tile_drops_busy & ~total_drops_busy & ~group_counted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= idle | (stop_seen & ~stop_cut & quiet);
    end
  end

  assign scan_out = '0;

  // Single producer
  assert property (@(posedge clk) disable iff (!rst_n) !(sweep_push & (tile_push | reader_active)));

endmodule

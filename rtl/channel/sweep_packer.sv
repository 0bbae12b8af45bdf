// Min/max sweep packets

module sweep_packer #(
  parameter  int INDEX_BITS      = 48,
  parameter  int INDEX_LOW_BITS  = 12,
  localparam int INDEX_HIGH_BITS = INDEX_BITS - INDEX_LOW_BITS
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       abort,
  input  logic                       block,
  input  logic                       rd_abandon,
  input  logic                       group_start,
  input  logic                       group_end,
  input  logic [3:0]                 group_lane,
  input  logic [INDEX_LOW_BITS-1:0]  group_index_low,
  input  logic                       group_index_carry,
  input  logic [INDEX_HIGH_BITS-1:0] group_index_high,
  input  logic [11:0]                group_sweep,
  input  logic                       beat_ready,
  input  logic [4:0]                 beat_index,
  input  logic [63:0]                beat_data,
  input  logic [26:0]                sweep_fails,
  input  logic                       room_two,
  output logic                       push_valid,
  output logic [63:0]                push_data,
  output logic                       push_first,
  output logic                       push_last,
  output logic                       push_beat,
  output logic [4:0]                 push_index,
  output logic                       lost,
  output logic                       busy
);

  logic [3:1]  start_delay;
  logic [3:1]  end_delay;
  logic        packet_live;
  logic [31:0] lost_map;

  logic [INDEX_LOW_BITS-1:0]  header_low;
  logic [1:0]                 header_carry;
  logic [INDEX_HIGH_BITS-1:0] header_high;
  logic [3:0]                 header_lane;
  logic [11:0]                header_sweep;

  logic [3:0]                 offset;
  logic [INDEX_LOW_BITS:0]    low_sum;
  logic                       allowed;
  logic                       header_push;

  // Add the firing lane to the cycle's first sample index. A routed
  // trigger reports lane 15 and the index of the cycle's lane 0.
  assign offset  = (group_lane == 4'd15) ? 4'd0 : group_lane;
  assign low_sum = {1'b0, group_index_low} + (INDEX_LOW_BITS + 1)'(offset);

  always_ff @(posedge clk) begin
    if (group_start) begin
      header_low   <= low_sum[INDEX_LOW_BITS-1:0];
      header_carry <= 2'(group_index_carry) + 2'(low_sum[INDEX_LOW_BITS]);
      header_high  <= group_index_high;
      header_lane  <= group_lane;
      header_sweep <= group_sweep;
    end
    if (start_delay[1]) begin
      header_high <= header_high + INDEX_HIGH_BITS'(header_carry);
    end
  end

  assign allowed     = ~abort & ~block & ~rd_abandon;
  assign header_push = allowed & start_delay[3] & room_two;

  // Header and closing beat leave four cycles after their cycle, which
  // keeps a closing beat ahead of the next sweep's header.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay <= '0;
      end_delay   <= '0;
      packet_live <= 1'b0;
      lost_map    <= '0;
    end else if (abort) begin
      start_delay <= '0;
      end_delay   <= '0;
      packet_live <= 1'b0;
    end else begin
      start_delay <= {start_delay[2:1], group_start};
      end_delay   <= {end_delay[2:1], group_end};

      if (start_delay[3]) begin
        packet_live <= header_push;
        lost_map    <= '0;
      end else if (end_delay[3] | rd_abandon | block) begin
        packet_live <= 1'b0;
      end

      // Mark a data beat that finds no room
      if (beat_ready & packet_live & ~room_two) begin
        lost_map[beat_index] <= 1'b1;
      end
    end
  end

  // Count a header without room, or one still on its way at a cut
  assign lost = abort ? (group_start | (|start_delay))
                      : (start_delay[3] & ~room_two & ~block & ~rd_abandon);

  // Steer the beat by its event alone: the staging queue itself refuses
  // pushes during a cut, a stop or an abandon.
  assign push_valid = (start_delay[3] & room_two) | ((beat_ready & room_two) | end_delay[3]) & packet_live;
  assign push_first = start_delay[3];
  assign push_last  = end_delay[3];
  assign push_beat  = beat_ready;
  assign push_index = beat_index;
  assign push_data  = start_delay[3] ? {header_sweep, header_lane, header_high, header_low}
                    : end_delay[3]   ? {1'b0, 4'd0, sweep_fails, lost_map}
                    : beat_data;

  assign busy = group_start | group_end | (|start_delay) | (|end_delay);

  // One beat per cycle
  assert property (@(posedge clk) disable iff (!rst_n) !(start_delay[3] & (beat_ready | end_delay[3])));
  assert property (@(posedge clk) disable iff (!rst_n) !(beat_ready & end_delay[3]));

endmodule

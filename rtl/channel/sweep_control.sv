// Sweep and tile control

module sweep_control
  import acq_pkg::*;
#(
  parameter  int INDEX_BITS      = 48,
  parameter  int INDEX_LOW_BITS  = 12,
  localparam int INDEX_HIGH_BITS = INDEX_BITS - INDEX_LOW_BITS
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       flush,
  input  logic                       stop,
  input  logic                       lane_valid,
  input  logic [LANES-1:0]           lane_below,
  input  logic [LANES-1:0]           lane_above,
  input  logic                       trig_in,
  input  logic                       falling,
  input  logic                       routed,
  input  logic [15:0]                decimation,
  input  logic [15:0]                sweeps,
  input  logic                       half_committed,
  input  logic                       initial_load,
  input  logic                       reader_done,
  input  logic                       drained,
  output logic                       count_now,
  output logic                       group_counted,
  output logic [6:0]                 group_column,
  output logic                       group_first,
  output logic                       group_last,
  output logic                       group_start,
  output logic                       group_end,
  output logic [3:0]                 group_lane,
  output logic [INDEX_LOW_BITS-1:0]  group_index_low,
  output logic                       group_index_carry,
  output logic [INDEX_HIGH_BITS-1:0] group_index_high,
  output logic [11:0]                group_sweep,
  output logic [7:0]                 mask_read_address,
  output logic                       clearing,
  output logic                       readout_start,
  output logic                       half_active,
  output logic                       armed,
  output logic                       trig_out
);

  typedef enum logic [2:0] {
    CLEARING = 3'd0,
    ARMED    = 3'd1,
    SWEEPING = 3'd2,
    DRAINING = 3'd3,
    READING  = 3'd4,
    STOPPED  = 3'd5
  } state_t;

  state_t                     state;
  state_t                     state_next;
  logic [6:0]                 column;
  logic [15:0]                column_count;
  logic                       column_last;
  logic [15:0]                column_limit;
  logic [15:0]                sweep_in_tile;
  logic [11:0]                sweep_number;
  logic                       primed;
  logic                       routed_pending;
  logic [INDEX_LOW_BITS-1:0]  index_low;
  logic                       index_carry;
  logic [INDEX_HIGH_BITS-1:0] index_high;

  logic       group_valid;
  logic       detect_fire;
  logic [3:0] detect_lane;
  logic       detect_primed;
  logic       own_fire;
  logic       routed_fire;
  logic       fire;
  logic       sweep_valid;
  logic       column_done;
  logic       sweep_done;
  logic       tile_last;
  logic       arm_event;
  logic       mask_half;
  logic [6:0] mask_column;

  // A decimation field of 0 is taken as 1
  assign column_limit = (decimation == '0) ? 16'd1 : decimation;

  assign group_valid = lane_valid & ~stop & ~flush;

  trigger_detect #(.LANES(LANES)) u_trigger (
    .primed      (primed),
    .falling     (falling),
    .below_low   (lane_below),
    .above_high  (lane_above),
    .fire        (detect_fire),
    .fire_lane   (detect_lane),
    .primed_after(detect_primed)
  );

  // Start a sweep from the levels or from a routed event
  assign own_fire    = (state == ARMED) & group_valid & ~routed & detect_fire;
  assign routed_fire = (state == ARMED) & group_valid & routed & routed_pending;
  assign fire        = own_fire | routed_fire;

  // Count the cycle into the current column
  assign sweep_valid = (state == SWEEPING) & group_valid;
  assign count_now   = sweep_valid | fire;
  assign column_done = sweep_valid & column_last;
  assign sweep_done  = column_done & (&column);
  assign tile_last   = sweep_in_tile == sweeps;

  assign arm_event = ~stop & ~flush & (((state == CLEARING) & reader_done)
                                     | ((state == READING) & reader_done)
                                     | (sweep_done & ~tile_last));

  // Step the channel state
  always_comb begin
    state_next = state;
    if (stop) begin
      state_next = STOPPED;
    end else if (flush) begin
      state_next = CLEARING;
    end else begin
      case (state)
        CLEARING: begin
          if (reader_done) begin
            state_next = ARMED;
          end
        end
        ARMED: begin
          if (fire) begin
            state_next = SWEEPING;
          end
        end
        SWEEPING: begin
          if (sweep_done & tile_last) begin
            state_next = DRAINING;
          end else if (sweep_done) begin
            state_next = ARMED;
          end
        end
        DRAINING: begin
          if (drained) begin
            state_next = READING;
          end
        end
        READING: begin
          if (reader_done) begin
            state_next = ARMED;
          end
        end
        default: begin
          state_next = STOPPED;
        end
      endcase
    end
  end

  // Read the mask for the column of the cycle now at the port. Columns
  // last at least two valid cycles, so it is the current column or the
  // next one, and column 0 of the half taking effect at an arm.
  assign mask_column       = column_done ? column + 7'd1 : column;
  assign mask_half         = arm_event ? half_committed : half_active;
  assign mask_read_address = {mask_half, mask_column};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= CLEARING;
      column         <= '0;
      column_count   <= '0;
      column_last    <= 1'b0;
      sweep_in_tile  <= '0;
      sweep_number   <= '0;
      primed         <= 1'b0;
      routed_pending <= 1'b0;
      half_active    <= 1'b0;
      index_low      <= '0;
      index_carry    <= 1'b0;
      index_high     <= '0;
      group_counted  <= 1'b0;
      group_column   <= '0;
      group_first    <= 1'b0;
      group_last     <= 1'b0;
      group_start    <= 1'b0;
      group_end      <= 1'b0;
      readout_start  <= 1'b0;
      trig_out       <= 1'b0;
    end else begin
      state <= state_next;

      // Advance the column on its last valid cycle
      if (flush | stop) begin
        column       <= '0;
        column_count <= '0;
        column_last  <= 1'b0;
      end else if (fire) begin
        column       <= '0;
        column_count <= 16'd1;
        column_last  <= column_limit == 16'd1;
      end else if (sweep_valid) begin
        if (column_last) begin
          column       <= column + 7'd1;
          column_count <= '0;
          column_last  <= 1'b0;
        end else begin
          column_count <= column_count + 16'd1;
          column_last  <= (column_count + 16'd1) == column_limit;
        end
      end

      // Count sweeps in the tile and since reset
      if (flush) begin
        sweep_in_tile <= '0;
      end else if (sweep_done) begin
        sweep_in_tile <= tile_last ? '0 : sweep_in_tile + 16'd1;
      end

      if (fire) begin
        sweep_number <= sweep_number + 12'd1;
      end

      // Prime only while armed
      if (state != ARMED) begin
        primed <= 1'b0;
      end else if (group_valid & ~routed) begin
        primed <= detect_primed;
      end

      // Hold a routed event while armed
      if ((state != ARMED) | ~routed | flush | stop | routed_fire) begin
        routed_pending <= 1'b0;
      end else if (trig_in) begin
        routed_pending <= 1'b1;
      end

      // Apply a pending mask swap when arming
      if (initial_load | arm_event) begin
        half_active <= half_committed;
      end

      // Count samples since reset release with a late carry
      if (lane_valid) begin
        {index_carry, index_low} <= {1'b0, index_low} + (INDEX_LOW_BITS + 1)'(LANES);
      end else begin
        index_carry <= 1'b0;
      end
      index_high <= index_high + INDEX_HIGH_BITS'(index_carry);

      // Tag the cycle for the later stages
      group_counted <= count_now;
      group_column  <= column;
      group_first   <= fire | (sweep_valid & (column_count == '0));
      group_last    <= column_done;
      group_start   <= fire;
      group_end     <= sweep_done;
      readout_start <= (state == DRAINING) & drained & ~stop & ~flush;
      trig_out      <= fire;
    end
  end

  // Keep the trigger position for the sweep header
  always_ff @(posedge clk) begin
    if (fire) begin
      group_lane        <= routed ? 4'd15 : detect_lane;
      group_index_low   <= index_low;
      group_index_carry <= index_carry;
      group_index_high  <= index_high;
      group_sweep       <= sweep_number;
    end
  end

  assign clearing = state == CLEARING;
  assign armed    = state == ARMED;

endmodule

// APB slave and register file

module apb_regs
  import acq_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // APB4 slave
  input  logic [11:0]               paddr,
  input  logic                      psel,
  input  logic                      penable,
  input  logic                      pwrite,
  input  logic [31:0]               pwdata,
  input  logic [3:0]                pstrb,
  output logic [31:0]               prdata,
  output logic                      pready,
  output logic                      pslverr,

  // Channel state
  input  logic [CHANNELS-1:0]       adc_stop_req,
  input  logic [CHANNELS-1:0]       stopped,
  input  logic [CHANNELS-1:0]       half_in_use,

  // Bridges
  output logic [CHANNELS-1:0]       bridge_start,
  output logic [1:0]                bridge_operation,
  input  logic [CHANNELS-1:0]       bridge_launch,
  input  logic [CHANNELS-1:0]       bridge_done,
  input  logic [CHANNELS-1:0][31:0] bridge_result,
  input  logic [CHANNELS-1:0]       bridge_closing,
  input  logic [CHANNELS-1:0]       bridge_closed,

  // Run bits and committed configuration
  output logic [CHANNELS-1:0]       run,
  output logic [CHANNELS-1:0][7:0]  cfg_level_low,
  output logic [CHANNELS-1:0][7:0]  cfg_level_high,
  output logic [CHANNELS-1:0]       cfg_falling,
  output logic [CHANNELS-1:0][1:0]  cfg_source,
  output logic [CHANNELS-1:0][1:0]  cfg_source_channel,
  output logic [CHANNELS-1:0][15:0] cfg_decimation,
  output logic [CHANNELS-1:0][15:0] cfg_sweeps,
  output logic [CHANNELS-1:0]       cfg_mask_enable,
  output logic [CHANNELS-1:0]       cfg_mask_half,
  output logic [CHANNELS-1:0][7:0]  mask_addr,
  output logic [CHANNELS-1:0][15:0] mask_data,

  // Trigger output selection
  output logic                      trig_out_enable,
  output logic [1:0]                trig_out_channel
);

  localparam logic [31:0] ID_VALUE = {16'hAC51, 8'(CHANNELS), 8'(LANES)};

  // Global register word indices
  localparam logic [5:0] ID_INDEX       = 6'd0;
  localparam logic [5:0] STATUS_INDEX   = 6'd1;
  localparam logic [5:0] TRIG_OUT_INDEX = 6'd2;

  // Channel register word offsets
  localparam logic [3:0] RUN_OFFSET       = 4'd0;
  localparam logic [3:0] TRIGGER_OFFSET   = 4'd1;
  localparam logic [3:0] TIMEBASE_OFFSET  = 4'd2;
  localparam logic [3:0] TILE_OFFSET      = 4'd3;
  localparam logic [3:0] COMMIT_OFFSET    = 4'd4;
  localparam logic [3:0] MASK_ADDR_OFFSET = 4'd5;
  localparam logic [3:0] MASK_DATA_OFFSET = 4'd6;
  localparam logic [3:0] DROPS_OFFSET     = 4'd7;
  localparam logic [3:0] LOST_OFFSET      = 4'd8;

  // Bridge operations
  localparam logic [1:0] COMMIT     = 2'd0;
  localparam logic [1:0] MASK_WRITE = 2'd1;
  localparam logic [1:0] READ_DROPS = 2'd2;
  localparam logic [1:0] READ_LOST  = 2'd3;

  localparam logic [20:0] TRIGGER_RESET  = 21'h00C040;
  localparam logic [15:0] TIMEBASE_RESET = 16'd1;

  logic [CHANNELS-1:0][20:0] trigger;
  logic [CHANNELS-1:0][15:0] timebase;
  logic [CHANNELS-1:0][17:0] tile;
  logic [CHANNELS-1:0][6:0]  mask_column;
  logic [CHANNELS-1:0]       half_changed;
  logic [CHANNELS-1:0]       swap_pending;
  logic [CHANNELS-1:0]       stopped_sync;
  logic [CHANNELS-1:0]       adc_sync;
  logic [CHANNELS-1:0]       half_sync;
  logic [31:0]               status;

  logic                      accepted;
  logic                      decide;
  logic                      complete;
  logic                      global_page;
  logic                      channel_page;
  logic [5:0]                global_index;
  logic [1:0]                channel;
  logic [3:0]                offset;
  logic                      listed;
  logic                      bridge_access;
  logic                      refused;
  logic                      local_write;
  logic [31:0]               read_value;
  logic [31:0]               written;

  function automatic logic [31:0] merge_bytes(
    input logic [31:0] old_value,
    input logic [31:0] new_value,
    input logic [3:0]  strobe
  );
    for (int index = 0; index < 4; index++) begin
      merge_bytes[8*index +: 8] = strobe[index] ? new_value[8*index +: 8] : old_value[8*index +: 8];
    end
  endfunction

  // Synchronize channel state for STATUS
  sync_2ff #(
    .WIDTH(CHANNELS),
    .RESET_VALUE({CHANNELS{1'b1}})
  ) u_stopped_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(stopped),
    .q(stopped_sync)
  );

  sync_2ff #(
    .WIDTH(CHANNELS)
  ) u_adc_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(adc_stop_req),
    .q(adc_sync)
  );

  sync_2ff #(
    .WIDTH(CHANNELS)
  ) u_half_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(half_in_use),
    .q(half_sync)
  );

  // Take each transfer once, in its setup phase, or in the first cycle after
  // reset when its setup phase fell inside the reset
  assign decide   = psel && !accepted;
  assign complete = psel && penable && pready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted <= 1'b0;
    end else if (decide) begin
      accepted <= 1'b1;
    end else if (complete) begin
      accepted <= 1'b0;
    end
  end

  // Decode the address
  assign global_page  = paddr[11:8] == 4'h0;
  assign channel_page = paddr[11:8] == 4'h1;
  assign global_index = paddr[7:2];
  assign channel      = paddr[7:6];
  assign offset       = paddr[5:2];
  assign listed       = (global_page && global_index <= TRIG_OUT_INDEX) || (channel_page && offset <= LOST_OFFSET);

  // Pick out accesses that cross a bridge
  always_comb begin
    bridge_access    = 1'b0;
    bridge_operation = COMMIT;
    if (channel_page) begin
      case (offset)
        COMMIT_OFFSET: begin
          bridge_access    = pwrite;
          bridge_operation = COMMIT;
        end
        MASK_DATA_OFFSET: begin
          bridge_access    = pwrite;
          bridge_operation = MASK_WRITE;
        end
        DROPS_OFFSET: begin
          bridge_access    = !pwrite;
          bridge_operation = READ_DROPS;
        end
        LOST_OFFSET: begin
          bridge_access    = !pwrite;
          bridge_operation = READ_LOST;
        end
        default: begin
          bridge_access    = 1'b0;
          bridge_operation = COMMIT;
        end
      endcase
    end
  end

  // Refuse at once on a closing or closed bridge, or a pending swap
  assign refused      = bridge_closing[channel] || bridge_closed[channel] || (bridge_operation == MASK_WRITE && swap_pending[channel]);
  assign bridge_start = decide && bridge_access && !refused ? CHANNELS'(1) << channel : '0;

  // Gather STATUS
  always_comb begin
    for (int k = 0; k < CHANNELS; k++) begin
      status[8*k +: 8] = {3'd0, swap_pending[k], half_sync[k], adc_sync[k], stopped_sync[k], !bridge_closed[k]};
    end
  end

  // Select the local register
  always_comb begin
    read_value = 32'd0;
    if (global_page) begin
      case (global_index)
        ID_INDEX:       read_value = ID_VALUE;
        STATUS_INDEX:   read_value = status;
        TRIG_OUT_INDEX: read_value = {29'd0, trig_out_channel, trig_out_enable};
        default:        read_value = 32'd0;
      endcase
    end else if (channel_page) begin
      case (offset)
        RUN_OFFSET:       read_value = {31'd0, run[channel]};
        TRIGGER_OFFSET:   read_value = {11'd0, trigger[channel]};
        TIMEBASE_OFFSET:  read_value = {16'd0, timebase[channel]};
        TILE_OFFSET:      read_value = {14'd0, tile[channel]};
        MASK_ADDR_OFFSET: read_value = {25'd0, mask_column[channel]};
        default:          read_value = 32'd0;
      endcase
    end
  end

  assign written     = merge_bytes(read_value, pwdata, pstrb);
  assign local_write = complete && pwrite && !pslverr;

  // Answer the access
  // Local registers answer in the first access cycle. Bridge accesses wait
  // for their bridge, and the read data is taken from its held snapshot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= 32'd0;
    end else if (decide) begin
      if (!listed || (bridge_access && refused)) begin
        pready  <= 1'b1;
        pslverr <= 1'b1;
        prdata  <= 32'd0;
      end else if (bridge_access) begin
        pready  <= 1'b0;
        pslverr <= 1'b0;
        prdata  <= 32'd0;
      end else begin
        pready  <= 1'b1;
        pslverr <= 1'b0;
        prdata  <= pwrite ? 32'd0 : read_value;
      end
    end else if (complete) begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
    end else if (bridge_done[channel]) begin
      pready  <= 1'b1;
      pslverr <= 1'b0;
      prdata  <= pwrite ? 32'd0 : bridge_result[channel];
    end
  end

  // Write the trigger output selection
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_out_enable  <= 1'b0;
      trig_out_channel <= 2'd0;
    end else if (local_write && global_page && global_index == TRIG_OUT_INDEX) begin
      trig_out_enable  <= written[0];
      trig_out_channel <= written[2:1];
    end
  end

  for (genvar k = 0; k < CHANNELS; k++) begin : g_channel
    logic        selected;
    logic        commit_launch;
    logic        mask_launch;
    logic        commit_accepted;
    logic        mask_accepted;
    logic [31:0] mask_written;

    assign selected        = local_write && channel_page && channel == k;
    assign commit_launch   = bridge_launch[k] && bridge_operation == COMMIT;
    assign mask_launch     = bridge_launch[k] && bridge_operation == MASK_WRITE;
    assign commit_accepted = bridge_done[k] && bridge_operation == COMMIT;
    assign mask_accepted   = bridge_done[k] && bridge_operation == MASK_WRITE;
    assign mask_written    = merge_bytes({16'd0, mask_data[k]}, pwdata, pstrb);

    // Write the run bit and the staged registers
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        run[k]      <= 1'b0;
        trigger[k]  <= TRIGGER_RESET;
        timebase[k] <= TIMEBASE_RESET;
        tile[k]     <= 18'd0;
      end else if (selected) begin
        if (offset == RUN_OFFSET) begin
          run[k] <= written[0];
        end
        if (offset == TRIGGER_OFFSET) begin
          trigger[k] <= written[20:0];
        end
        if (offset == TIMEBASE_OFFSET) begin
          timebase[k] <= written[15:0];
        end
        if (offset == TILE_OFFSET) begin
          tile[k] <= written[17:0];
        end
      end
    end

    // Step the mask column
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mask_column[k] <= 7'd0;
      end else if (selected && offset == MASK_ADDR_OFFSET) begin
        mask_column[k] <= written[6:0];
      end else if (mask_accepted) begin
        mask_column[k] <= mask_column[k] + 7'd1;
      end
    end

    // Commit when the request is raised, so that a refused commit changes nothing
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_level_low[k]      <= TRIGGER_RESET[7:0];
        cfg_level_high[k]     <= TRIGGER_RESET[15:8];
        cfg_falling[k]        <= 1'b0;
        cfg_source[k]         <= 2'd0;
        cfg_source_channel[k] <= 2'd0;
        cfg_decimation[k]     <= TIMEBASE_RESET;
        cfg_sweeps[k]         <= 16'd0;
        cfg_mask_enable[k]    <= 1'b0;
        cfg_mask_half[k]      <= 1'b0;
        half_changed[k]       <= 1'b0;
      end else if (commit_launch) begin
        cfg_level_low[k]      <= trigger[k][7:0];
        cfg_level_high[k]     <= trigger[k][15:8];
        cfg_falling[k]        <= trigger[k][16];
        cfg_source[k]         <= trigger[k][18:17];
        cfg_source_channel[k] <= trigger[k][20:19];
        cfg_decimation[k]     <= timebase[k];
        cfg_sweeps[k]         <= tile[k][15:0];
        cfg_mask_enable[k]    <= tile[k][16];
        cfg_mask_half[k]      <= tile[k][17];
        half_changed[k]       <= tile[k][17] != cfg_mask_half[k];
      end
    end

    // Hold the mask word for the bridge
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mask_addr[k] <= 8'd0;
        mask_data[k] <= 16'd0;
      end else if (mask_launch) begin
        mask_addr[k] <= {!cfg_mask_half[k], mask_column[k]};
        mask_data[k] <= mask_written[15:0];
      end
    end

    // Keep the swap pending until the channel reports the committed half
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        swap_pending[k] <= 1'b0;
      end else begin
        swap_pending[k] <= (swap_pending[k] || (commit_accepted && half_changed[k])) && half_sync[k] != cfg_mask_half[k];
      end
    end
  end

endmodule

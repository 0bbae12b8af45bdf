// APB slave, global registers and address decode
//
// Channel registers live in one channel_regs unit per channel, placed with the channel above its partition.
// This module decodes each access once, drives the request bus that runs east to the units, and answers
// from the read return that comes back west, within the same setup cycle as a local register.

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
  input  logic [CHANNELS-1:0]       armed,

  // Bridges
  input  logic [CHANNELS-1:0]       bridge_done,
  input  logic [CHANNELS-1:0]       bridge_closing,
  input  logic [CHANNELS-1:0]       bridge_closed,

  // Request bus to the channel register units
  output logic [1:0]                req_channel,
  output logic [3:0]                req_offset,
  output logic [31:0]               req_wdata,
  output logic [3:0]                req_strb,
  output logic                      req_write,
  output logic                      req_access,
  output logic [1:0]                req_operation,

  // Read return and state from the channel register units
  input  logic [31:0]               channel_return,
  input  logic [CHANNELS-1:0]       swap_pending,
  input  logic [CHANNELS-1:0]       half_sync,

  // Trigger output selection
  output logic                      trig_out_enable,
  output logic [1:0]                trig_out_channel,
  output logic                      trig_out_any
);

  localparam logic [31:0] ID_VALUE = {16'hAC51, 8'(CHANNELS), 8'(LANES)};

  // Global register word indices
  localparam logic [5:0] ID_INDEX       = 6'd0;
  localparam logic [5:0] STATUS_INDEX   = 6'd1;
  localparam logic [5:0] TRIG_OUT_INDEX = 6'd2;

  // Channel register word offsets
  localparam logic [3:0] COMMIT_OFFSET    = 4'd4;
  localparam logic [3:0] MASK_DATA_OFFSET = 4'd6;
  localparam logic [3:0] DROPS_OFFSET     = 4'd7;
  localparam logic [3:0] LOST_OFFSET      = 4'd8;

  // Bridge operations
  localparam logic [1:0] COMMIT     = 2'd0;
  localparam logic [1:0] MASK_WRITE = 2'd1;
  localparam logic [1:0] READ_DROPS = 2'd2;
  localparam logic [1:0] READ_LOST  = 2'd3;

  logic [CHANNELS-1:0]       stopped_sync;
  logic [CHANNELS-1:0]       adc_sync;
  logic [CHANNELS-1:0]       armed_sync;
  logic [31:0]               status;
  logic [1:0]                bridge_operation;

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
  ) u_armed_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(armed),
    .q(armed_sync)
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
  assign refused = bridge_closing[channel] || bridge_closed[channel] || (bridge_operation == MASK_WRITE && swap_pending[channel]);

  // Drive the request bus to the channel register units
  assign req_channel   = channel;
  assign req_offset    = offset;
  assign req_wdata     = pwdata;
  assign req_strb      = pstrb;
  assign req_write     = local_write && channel_page;
  assign req_access    = decide && bridge_access;
  assign req_operation = bridge_operation;

  // Gather STATUS
  always_comb begin
    for (int k = 0; k < CHANNELS; k++) begin
      status[8*k +: 8] = {2'd0, armed_sync[k] && !stopped_sync[k], swap_pending[k], half_sync[k], adc_sync[k], stopped_sync[k], !bridge_closed[k]};
    end
  end

  // Select the local register
  always_comb begin
    read_value = 32'd0;
    if (global_page) begin
      case (global_index)
        ID_INDEX:       read_value = ID_VALUE;
        STATUS_INDEX:   read_value = status;
        TRIG_OUT_INDEX: read_value = {28'd0, trig_out_any, trig_out_channel, trig_out_enable};
        default:        read_value = 32'd0;
      endcase
    end else if (channel_page) begin
      read_value = channel_return;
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
      prdata  <= pwrite ? 32'd0 : channel_return;
    end
  end

  // Write the trigger output selection
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_out_enable  <= 1'b0;
      trig_out_channel <= 2'd0;
      trig_out_any     <= 1'b0;
    end else if (local_write && global_page && global_index == TRIG_OUT_INDEX) begin
      trig_out_enable  <= written[0];
      trig_out_channel <= written[2:1];
      trig_out_any     <= written[3];
    end
  end

endmodule

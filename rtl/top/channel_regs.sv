// Registers of one channel, placed with the channel's bridge above its partition
//
// apb_regs decodes each access once and drives one request bus east along the band. This unit takes the
// writes addressed to its channel, starts its bridge, and adds its read value to the read return, which
// runs west through the units, combined channel by channel. Request and return are not registered here,
// so a channel register answers in the same setup cycle as in a single register file.

module channel_regs
  import acq_pkg::*;
#(
  parameter logic [1:0] CHANNEL = 2'd0
) (
  input  logic        clk,
  input  logic        rst_n,

  // Request bus from apb_regs
  input  logic [1:0]  req_channel,
  input  logic [3:0]  req_offset,
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_strb,
  input  logic        req_write,
  input  logic        req_access,
  input  logic [1:0]  req_operation,

  // Read return, from the units east of this one and on towards apb_regs
  input  logic [31:0] return_in,
  output logic [31:0] return_out,

  // State for STATUS and for refusing accesses
  output logic        swap_pending,
  output logic        half_sync,

  // Bridge
  output logic        bridge_start,
  input  logic        bridge_launch,
  input  logic        bridge_done,
  input  logic [31:0] bridge_result,
  input  logic        bridge_closing,
  input  logic        bridge_closed,

  // Channel
  input  logic        half_in_use,
  output logic        run,
  output logic [7:0]  cfg_level_low,
  output logic [7:0]  cfg_level_high,
  output logic        cfg_falling,
  output logic [1:0]  cfg_source,
  output logic [1:0]  cfg_source_channel,
  output logic [15:0] cfg_decimation,
  output logic [15:0] cfg_sweeps,
  output logic        cfg_mask_enable,
  output logic        cfg_mask_half,
  output logic [7:0]  mask_addr,
  output logic [15:0] mask_data
);

  // Channel register word offsets
  localparam logic [3:0] RUN_OFFSET       = 4'd0;
  localparam logic [3:0] TRIGGER_OFFSET   = 4'd1;
  localparam logic [3:0] TIMEBASE_OFFSET  = 4'd2;
  localparam logic [3:0] TILE_OFFSET      = 4'd3;
  localparam logic [3:0] MASK_ADDR_OFFSET = 4'd5;
  localparam logic [3:0] DROPS_OFFSET     = 4'd7;
  localparam logic [3:0] LOST_OFFSET      = 4'd8;

  // Bridge operations
  localparam logic [1:0] COMMIT     = 2'd0;
  localparam logic [1:0] MASK_WRITE = 2'd1;

  localparam logic [20:0] TRIGGER_RESET  = 21'h00C040;
  localparam logic [15:0] TIMEBASE_RESET = 16'd1;

  logic [20:0] trigger;
  logic [15:0] timebase;
  logic [17:0] tile;
  logic [6:0]  mask_column;
  logic        half_changed;

  logic        addressed;
  logic        selected;
  logic        refused;
  logic [31:0] read_value;
  logic [31:0] written;
  logic        commit_launch;
  logic        mask_launch;
  logic        commit_accepted;
  logic        mask_accepted;

  function automatic logic [31:0] merge_bytes(
    input logic [31:0] old_value,
    input logic [31:0] new_value,
    input logic [3:0]  strobe
  );
    for (int index = 0; index < 4; index++) begin
      merge_bytes[8*index +: 8] = strobe[index] ? new_value[8*index +: 8] : old_value[8*index +: 8];
    end
  endfunction

  // Synchronize the partition's mask half for the swap and for STATUS
  sync_2ff #(
    .WIDTH(1)
  ) u_half_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(half_in_use),
    .q(half_sync)
  );

  assign addressed    = req_channel == CHANNEL;
  assign selected     = req_write && addressed;

  // Refuse at once on a closing or closed bridge, or a pending swap
  // apb_regs makes the same decision for PSLVERR from the state this unit returns. Deciding the start here
  // keeps the path from the APB pins to the bridge a single trip along the band.
  assign refused      = bridge_closing || bridge_closed || (req_operation == MASK_WRITE && swap_pending);
  assign bridge_start = req_access && addressed && !refused;

  // Select the local register, or the bridge's snapshot for a status read
  always_comb begin
    case (req_offset)
      RUN_OFFSET:       read_value = {31'd0, run};
      TRIGGER_OFFSET:   read_value = {11'd0, trigger};
      TIMEBASE_OFFSET:  read_value = {16'd0, timebase};
      TILE_OFFSET:      read_value = {14'd0, tile};
      MASK_ADDR_OFFSET: read_value = {25'd0, mask_column};
      DROPS_OFFSET:     read_value = bridge_result;
      LOST_OFFSET:      read_value = bridge_result;
      default:          read_value = 32'd0;
    endcase
  end

  // Add this channel's value to the read return
  assign return_out = return_in | (addressed ? read_value : 32'd0);

  assign written         = merge_bytes(read_value, req_wdata, req_strb);
  assign commit_launch   = bridge_launch && req_operation == COMMIT;
  assign mask_launch     = bridge_launch && req_operation == MASK_WRITE;
  assign commit_accepted = bridge_done && req_operation == COMMIT;
  assign mask_accepted   = bridge_done && req_operation == MASK_WRITE;

  // Write the run bit and the staged registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run      <= 1'b0;
      trigger  <= TRIGGER_RESET;
      timebase <= TIMEBASE_RESET;
      tile     <= 18'd0;
    end else if (selected) begin
      if (req_offset == RUN_OFFSET) begin
        run <= written[0];
      end
      if (req_offset == TRIGGER_OFFSET) begin
        trigger <= written[20:0];
      end
      if (req_offset == TIMEBASE_OFFSET) begin
        timebase <= written[15:0];
      end
      if (req_offset == TILE_OFFSET) begin
        tile <= written[17:0];
      end
    end
  end

  // Step the mask column
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_column <= 7'd0;
    end else if (selected && req_offset == MASK_ADDR_OFFSET) begin
      mask_column <= written[6:0];
    end else if (mask_accepted) begin
      mask_column <= mask_column + 7'd1;
    end
  end

  // Commit when the request is raised, so that a refused commit changes nothing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_level_low      <= TRIGGER_RESET[7:0];
      cfg_level_high     <= TRIGGER_RESET[15:8];
      cfg_falling        <= 1'b0;
      cfg_source         <= 2'd0;
      cfg_source_channel <= 2'd0;
      cfg_decimation     <= TIMEBASE_RESET;
      cfg_sweeps         <= 16'd0;
      cfg_mask_enable    <= 1'b0;
      cfg_mask_half      <= 1'b0;
      half_changed       <= 1'b0;
    end else if (commit_launch) begin
      cfg_level_low      <= trigger[7:0];
      cfg_level_high     <= trigger[15:8];
      cfg_falling        <= trigger[16];
      cfg_source         <= trigger[18:17];
      cfg_source_channel <= trigger[20:19];
      cfg_decimation     <= timebase;
      cfg_sweeps         <= tile[15:0];
      cfg_mask_enable    <= tile[16];
      cfg_mask_half      <= tile[17];
      half_changed       <= tile[17] != cfg_mask_half;
    end
  end

  // Hold the mask word for the bridge
  // MASK_DATA takes bits 15:0 as they are on the bus, whatever the strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_addr <= 8'd0;
      mask_data <= 16'd0;
    end else if (mask_launch) begin
      mask_addr <= {!cfg_mask_half, mask_column};
      mask_data <= req_wdata[15:0];
    end
  end

  // Keep the swap pending until the channel reports the committed half
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_pending <= 1'b0;
    end else begin
      swap_pending <= (swap_pending || (commit_accepted && half_changed)) && half_sync != cfg_mask_half;
    end
  end

endmodule

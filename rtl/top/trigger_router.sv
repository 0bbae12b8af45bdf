// Trigger routing between channels and the trigger pins

module trigger_router
  import acq_pkg::*;
(
  // APB domain hub
  input  logic                      apb_clk,
  input  logic                      apb_rst_n,
  input  logic                      trig_in_req,
  output logic                      trig_in_ack,
  output logic                      trig_out_req,
  input  logic                      trig_out_ack,
  input  logic                      trig_out_enable,
  input  logic [1:0]                trig_out_channel,
  input  logic                      trig_out_any,
  input  logic [CHANNELS-1:0][1:0]  source,
  input  logic [CHANNELS-1:0][1:0]  source_channel,
  input  logic [CHANNELS-1:0]       link_closed,

  // Channel sides
  input  logic [CHANNELS-1:0]       ch_clk,
  input  logic [CHANNELS-1:0]       ch_rst_n,
  input  logic [CHANNELS-1:0]       stop_req,
  input  logic [CHANNELS-1:0]       sweep_start,
  output logic [CHANNELS-1:0]       trig_in
);

  localparam logic [1:0] EXTERNAL = 2'd1;
  localparam logic [1:0] CHANNEL  = 2'd2;

  logic                external_level;
  logic                external_previous;
  logic                external_event;
  logic                out_ack_sync;

  logic [CHANNELS-1:0] start_request;
  logic [CHANNELS-1:0] start_sync;
  logic [CHANNELS-1:0] start_seen;
  logic [CHANNELS-1:0] channel_event;
  logic                out_event;

  logic [CHANNELS-1:0] pending;
  logic [CHANNELS-1:0] request;
  logic [CHANNELS-1:0] acknowledge;
  logic [CHANNELS-1:0] acknowledge_sync;
  logic [CHANNELS-1:0] external_wait;

  // Synchronize the trigger pins
  sync_2ff u_trig_in_sync (
    .clk(apb_clk),
    .rst_n(apb_rst_n),
    .d(trig_in_req),
    .q(external_level)
  );

  sync_2ff u_trig_out_ack_sync (
    .clk(apb_clk),
    .rst_n(apb_rst_n),
    .d(trig_out_ack),
    .q(out_ack_sync)
  );

  // Find the rising edge of the external request
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      external_previous <= 1'b0;
    end else begin
      external_previous <= external_level;
    end
  end

  assign external_event = external_level && !external_previous;

  // Receive sweep starts from the channels
  sync_2ff #(
    .WIDTH(CHANNELS)
  ) u_start_sync (
    .clk(apb_clk),
    .rst_n(apb_rst_n),
    .d(start_request),
    .q(start_sync)
  );

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      start_seen <= '0;
    end else begin
      start_seen <= start_sync;
    end
  end

  assign channel_event = start_sync & ~start_seen;

  // Synchronize the acknowledges of the links to the channels
  sync_2ff #(
    .WIDTH(CHANNELS)
  ) u_acknowledge_sync (
    .clk(apb_clk),
    .rst_n(apb_rst_n),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  for (genvar k = 0; k < CHANNELS; k++) begin : g_link
    logic external_wanted;
    logic channel_wanted;
    logic busy;
    logic accepted;
    logic launch;
    logic taken;
    logic request_sync;
    logic arrived;
    logic start_ack_sync;
    logic link_acknowledge;
    logic link_trig_in;
    logic link_start_request;

    assign external_wanted = source[k] == EXTERNAL;
    assign channel_wanted  = source[k] == CHANNEL;
    assign busy            = pending[k] || request[k] || acknowledge_sync[k];
    assign launch          = pending[k] && !request[k] && !acknowledge_sync[k];
    assign taken           = request[k] && acknowledge_sync[k];

    // Queue an external event, or a channel event on an idle link
    assign accepted = (external_event && external_wanted) || (channel_event[source_channel[k]] && channel_wanted && !busy);

    // Run the link and drop everything while it is closed
    always_ff @(posedge apb_clk or negedge apb_rst_n) begin
      if (!apb_rst_n) begin
        pending[k]       <= 1'b0;
        request[k]       <= 1'b0;
        external_wait[k] <= 1'b0;
      end else if (link_closed[k]) begin
        pending[k]       <= 1'b0;
        request[k]       <= 1'b0;
        external_wait[k] <= 1'b0;
      end else begin
        pending[k]       <= (pending[k] && !launch) || accepted;
        request[k]       <= launch || (request[k] && !acknowledge_sync[k]);
        external_wait[k] <= (external_event && external_wanted) || (external_wait[k] && !(taken && !pending[k]));
      end
    end

    // Deliver the event as one pulse while the channel runs
    sync_2ff u_request_sync (
      .clk(ch_clk[k]),
      .rst_n(ch_rst_n[k]),
      .d(request[k]),
      .q(request_sync)
    );

    assign arrived = request_sync && !link_acknowledge;

    always_ff @(posedge ch_clk[k] or negedge ch_rst_n[k]) begin
      if (!ch_rst_n[k]) begin
        link_acknowledge <= 1'b0;
        link_trig_in     <= 1'b0;
      end else begin
        link_acknowledge <= request_sync;
        link_trig_in     <= arrived && !stop_req[k];
      end
    end

    assign acknowledge[k] = link_acknowledge;
    assign trig_in[k]     = link_trig_in;

    // Send a sweep start unless the previous one is still in flight
    sync_2ff u_start_ack_sync (
      .clk(ch_clk[k]),
      .rst_n(ch_rst_n[k]),
      .d(start_seen[k]),
      .q(start_ack_sync)
    );

    always_ff @(posedge ch_clk[k] or negedge ch_rst_n[k]) begin
      if (!ch_rst_n[k]) begin
        link_start_request <= 1'b0;
      end else if (start_ack_sync) begin
        link_start_request <= 1'b0;
      end else if (sweep_start[k]) begin
        link_start_request <= 1'b1;
      end
    end

    assign start_request[k] = link_start_request;
  end

  // Acknowledge the external trigger once every open link has taken it
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      trig_in_ack <= 1'b0;
    end else begin
      trig_in_ack <= external_level && external_previous && external_wait == '0;
    end
  end

  // Pick the sweep starts sent on the trigger output
  assign out_event = trig_out_any ? |channel_event : channel_event[trig_out_channel];

  // Raise the trigger output for the selected channel
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      trig_out_req <= 1'b0;
    end else if (out_ack_sync) begin
      trig_out_req <= 1'b0;
    end else if (trig_out_enable && out_event && !trig_out_req) begin
      trig_out_req <= 1'b1;
    end
  end

endmodule

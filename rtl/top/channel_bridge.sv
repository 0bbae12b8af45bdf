// APB to channel bridge

module channel_bridge (
  // APB side
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        start,
  input  logic [1:0]  start_operation,
  output logic        launch,
  output logic        done,
  output logic [31:0] result,
  output logic        closing,
  output logic        closed,

  // Channel side
  input  logic        ch_clk,
  input  logic        ch_rst_n,
  input  logic        stop_req,
  output logic        cfg_load,
  output logic        mask_write,
  input  logic [31:0] stat_drops,
  input  logic [15:0] stat_lost_packets
);

  localparam logic [1:0] COMMIT       = 2'd0;
  localparam logic [1:0] MASK_WRITE   = 2'd1;
  localparam logic [1:0] READ_DROPS   = 2'd2;
  localparam logic [1:0] READ_LOST    = 2'd3;

  logic [1:0] operation;
  logic       waiting;
  logic       request;
  logic       acknowledge_sync;
  logic       finish;

  logic       request_sync;
  logic       acknowledge;
  logic       arrival;

  // Synchronize the close request and the acknowledge
  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) u_stop_sync (
    .clk(apb_clk),
    .rst_n(apb_rst_n),
    .d(stop_req),
    .q(closing)
  );

  sync_2ff u_acknowledge_sync (
    .clk(apb_clk),
    .rst_n(apb_rst_n),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  // Run the access
  // A request is raised only once the previous handshake has returned to
  // zero. An access accepted before the close request was seen still runs,
  // so the bridge closes only behind it.
  assign launch = waiting && !acknowledge_sync;
  assign finish = request && acknowledge_sync;
  assign done   = finish;

  // Hold the operation and run the handshake
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      operation <= COMMIT;
      waiting   <= 1'b0;
      request   <= 1'b0;
    end else begin
      if (start) begin
        operation <= start_operation;
        waiting   <= 1'b1;
      end else if (launch) begin
        waiting <= 1'b0;
      end
      if (launch) begin
        request <= 1'b1;
      end else if (finish) begin
        request <= 1'b0;
      end
    end
  end

  // Close between transfers and reopen when the stop request falls
  // The closure does not wait for the last acknowledge to return to zero,
  // because the restart resets the channel side before the bridge reopens.
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      closed <= 1'b1;
    end else if (!closing) begin
      closed <= 1'b0;
    end else if (!waiting && (!request || acknowledge_sync)) begin
      closed <= 1'b1;
    end
  end

  // Synchronize the request on the channel clock
  sync_2ff u_request_sync (
    .clk(ch_clk),
    .rst_n(ch_rst_n),
    .d(request),
    .q(request_sync)
  );

  assign arrival = request_sync && !acknowledge;

  // Act on a new request and acknowledge it
  always_ff @(posedge ch_clk or negedge ch_rst_n) begin
    if (!ch_rst_n) begin
      acknowledge <= 1'b0;
      cfg_load    <= 1'b0;
      mask_write  <= 1'b0;
    end else begin
      acknowledge <= request_sync;
      cfg_load    <= arrival && operation == COMMIT;
      mask_write  <= arrival && operation == MASK_WRITE;
    end
  end

  // Hold the status snapshot for the APB side
  always_ff @(posedge ch_clk) begin
    if (arrival && operation == READ_DROPS) begin
      result <= stat_drops;
    end else if (arrival && operation == READ_LOST) begin
      result <= {16'd0, stat_lost_packets};
    end
  end

endmodule

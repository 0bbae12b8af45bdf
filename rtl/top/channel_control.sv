// Channel stop and restart control

module channel_control (
  input  logic clk,
  input  logic rst_n,

  // Stop requests
  input  logic run,
  input  logic adc_stop_req,
  output logic adc_stop_ack,

  // Drain conditions
  input  logic idle,
  input  logic fifo_empty,
  input  logic bridge_closed,

  // Channel reset and root gate
  input  logic holding,
  output logic restart,
  output logic stop_req,
  output logic clk_en,
  output logic stopped
);

  typedef enum logic [2:0] {
    RUNNING,
    STOPPING,
    PARKING,
    STOPPED,
    RESTARTING
  } state_t;

  state_t state;
  logic   run_sync;
  logic   adc_sync;
  logic   closed_sync;
  logic   go;
  logic   drained;

  // Synchronize the requests and the bridge closure
  sync_2ff u_run_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(run),
    .q(run_sync)
  );

  sync_2ff u_adc_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(adc_stop_req),
    .q(adc_sync)
  );

  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) u_closed_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(bridge_closed),
    .q(closed_sync)
  );

  assign go      = run_sync & ~adc_sync;
  assign drained = idle & fifo_empty & closed_sync;
  assign restart = state == STOPPED && go && fifo_empty;

  // Step through stop and restart
  // The stop request falls with the restart, while the partition is held in
  // reset, so that the bridge and the trigger links reopen during the hold.
  // A new stop waits in RUNNING until the bridge is seen open again, so that
  // every closure it counts on is a fresh one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state    <= STOPPED;
      stop_req <= 1'b1;
      clk_en   <= 1'b0;
      stopped  <= 1'b1;
    end else begin
      case (state)
        RUNNING: begin
          if (!go && !closed_sync) begin
            state    <= STOPPING;
            stop_req <= 1'b1;
          end
        end
        STOPPING: begin
          if (drained) begin
            state  <= PARKING;
            clk_en <= 1'b0;
          end
        end
        PARKING: begin
          state   <= STOPPED;
          stopped <= 1'b1;
        end
        STOPPED: begin
          if (restart) begin
            state    <= RESTARTING;
            stop_req <= 1'b0;
            clk_en   <= 1'b1;
            stopped  <= 1'b0;
          end
        end
        RESTARTING: begin
          if (!holding) begin
            state <= RUNNING;
          end
        end
        default: begin
          state <= STOPPED;
        end
      endcase
    end
  end

  // Acknowledge only the ADC's own request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_stop_ack <= 1'b0;
    end else begin
      adc_stop_ack <= adc_sync && (state == PARKING || state == STOPPED);
    end
  end

  // The partition must clock through every cycle of its restart reset
  restart_clocked: assert property (
    @(posedge clk) disable iff (!rst_n) !holding || clk_en
  );

endmodule

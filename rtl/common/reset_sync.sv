// Reset synchronizer with restart hold

module reset_sync #(
  parameter int HOLD_CYCLES = 8
) (
  input  logic clk,
  input  logic arst_n,
  input  logic restart,
  input  logic test_mode,
  output logic rst_n,
  output logic base_rst_n,
  output logic holding
);

  localparam int COUNT_BITS = $clog2(HOLD_CYCLES + 1);

  logic                  stage1;
  logic                  stage2;
  logic [COUNT_BITS-1:0] hold_count;
  logic                  released;

  // Release the raw reset on this clock
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Hold the reset for a fixed count of running cycles after a restart
  // The counter is reset from the synchronizer's output rather than from
  // the raw reset, so that the raw reset reaches the two stages alone.
  always_ff @(posedge clk or negedge base_rst_n) begin
    if (!base_rst_n) begin
      hold_count <= '0;
      released   <= 1'b0;
    end else if (restart) begin
      hold_count <= COUNT_BITS'(HOLD_CYCLES);
      released   <= 1'b0;
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 1'b1;
    end else begin
      released <= 1'b1;
    end
  end

  // Hand the raw reset to the tester in test mode
  assign rst_n      = test_mode ? arst_n : released;
  assign base_rst_n = test_mode ? arst_n : stage2;
  assign holding    = hold_count != '0;

endmodule

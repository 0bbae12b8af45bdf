// Column minimum, maximum and mask test

module column_record
  import acq_pkg::*;
#(
  localparam int PAIRS  = (LANES + 1) / 2,
  localparam int GROUPS = (PAIRS + 3) / 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  flush,
  input  logic [LANES-1:0][7:0] lane_samples,
  input  logic [PAIRS-1:0][7:0] pair_minimum,
  input  logic [PAIRS-1:0][7:0] pair_maximum,
  input  logic                  group_counted,
  input  logic                  group_first,
  input  logic                  group_last,
  input  logic                  group_start,
  input  logic [6:0]            group_column,
  input  logic [15:0]           mask_limits,
  input  logic                  mask_enable,
  output logic [LANES-1:0][7:0] stage_samples,
  output logic                  beat_ready,
  output logic [4:0]            beat_index,
  output logic [63:0]           beat_data,
  output logic [26:0]           sweep_fails
);

  localparam int FAIL_BITS = $clog2(LANES + 1);

  logic [GROUPS-1:0][7:0] partial_minimum;
  logic [GROUPS-1:0][7:0] partial_maximum;
  logic [GROUPS-1:0][7:0] reduced_minimum;
  logic [GROUPS-1:0][7:0] reduced_maximum;
  logic [7:0]             group_minimum;
  logic [7:0]             group_maximum;
  logic [7:0]             column_minimum;
  logic [7:0]             column_maximum;
  logic [7:0]             record_minimum;
  logic [7:0]             record_maximum;
  logic [3:0][15:0]       records;
  logic [LANES-1:0]       sample_fails;
  logic [LANES-1:0]       lane_fails;
  logic                   fails_restart;
  logic [FAIL_BITS-1:0]   fail_total;
  logic [FAIL_BITS-1:0]   fail_count;
  logic                   count_restart;

  // Reduce the lane pairs further
  extreme_reduce #(
    .INPUTS(PAIRS),
    .LEVELS(2)
  ) u_partial (
    .minimum_in (pair_minimum),
    .maximum_in (pair_maximum),
    .minimum_out(reduced_minimum),
    .maximum_out(reduced_maximum)
  );

  always_ff @(posedge clk) begin
    stage_samples   <= lane_samples;
    partial_minimum <= reduced_minimum;
    partial_maximum <= reduced_maximum;
  end

  // Finish the cycle and merge it into the column
  extreme_reduce #(
    .INPUTS(GROUPS),
    .LEVELS(1)
  ) u_final (
    .minimum_in (partial_minimum),
    .maximum_in (partial_maximum),
    .minimum_out(group_minimum),
    .maximum_out(group_maximum)
  );

  always_comb begin
    record_minimum = group_minimum;
    record_maximum = group_maximum;
    if (!group_first) begin
      if (column_minimum < record_minimum) begin
        record_minimum = column_minimum;
      end
      if (column_maximum > record_maximum) begin
        record_maximum = column_maximum;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (group_counted) begin
      column_minimum <= record_minimum;
      column_maximum <= record_maximum;
    end
    if (group_counted & group_last) begin
      records[group_column[1:0]] <= {record_maximum, record_minimum};
    end
    beat_index <= group_column[6:2];
  end

  // Flag a data beat after every fourth column
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_ready <= 1'b0;
    end else begin
      beat_ready <= ~flush & group_counted & group_last & (group_column[1:0] == 2'd3);
    end
  end

  assign beat_data = records;

  // Test every lane against the column limits
  for (genvar lane = 0; lane < LANES; lane++) begin : g_mask
    assign sample_fails[lane] = (stage_samples[lane] < mask_limits[7:0])
                              | (stage_samples[lane] > mask_limits[15:8]);
  end

  bit_count #(.WIDTH(LANES)) u_fails (
    .bits (lane_fails),
    .count(fail_total)
  );

  // Sum the fails of the sweep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_fails    <= '0;
      fails_restart <= 1'b0;
      fail_count    <= '0;
      count_restart <= 1'b0;
      sweep_fails   <= '0;
    end else begin
      lane_fails    <= (~flush & group_counted & mask_enable) ? sample_fails : '0;
      fails_restart <= ~flush & group_start;
      fail_count    <= fail_total;
      count_restart <= fails_restart;
      if (count_restart) begin
        sweep_fails <= 27'(fail_count);
      end else begin
        sweep_fails <= sweep_fails + 27'(fail_count);
      end
    end
  end

endmodule

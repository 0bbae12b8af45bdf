// Configuration capture

module channel_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stop,
  input  logic        cfg_load,
  input  logic [7:0]  cfg_level_low,
  input  logic [7:0]  cfg_level_high,
  input  logic        cfg_falling,
  input  logic [1:0]  cfg_source,
  input  logic [1:0]  cfg_source_channel,
  input  logic [15:0] cfg_decimation,
  input  logic [15:0] cfg_sweeps,
  input  logic        cfg_mask_enable,
  input  logic        cfg_mask_half,
  output logic [7:0]  level_low,
  output logic [7:0]  level_high,
  output logic        falling,
  output logic        routed,
  output logic [15:0] decimation,
  output logic [15:0] sweeps,
  output logic        mask_enable,
  output logic        half_committed,
  output logic        restart,
  output logic        initial_load
);

  logic       loaded;
  logic [1:0] source;
  logic [1:0] source_channel;
  logic capture;
  logic changed;

  // Take triggers from the router for every source but the channel's own
  assign routed = source != 2'd0;

  // Capture on a load and once after reset release
  assign capture = cfg_load | ~loaded;

  // Any field but the mask half restarts the acquisition
  assign changed = (cfg_level_low != level_low)
                 | (cfg_level_high != level_high)
                 | (cfg_falling != falling)
                 | (cfg_source != source)
                 | (cfg_source_channel != source_channel)
                 | (cfg_decimation != decimation)
                 | (cfg_sweeps != sweeps)
                 | (cfg_mask_enable != mask_enable);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded         <= 1'b0;
      initial_load   <= 1'b0;
      restart        <= 1'b0;
      level_low      <= '0;
      level_high     <= '0;
      falling        <= 1'b0;
      source         <= '0;
      source_channel <= '0;
      decimation     <= '0;
      sweeps         <= '0;
      mask_enable    <= 1'b0;
      half_committed <= 1'b0;
    end else begin
      loaded       <= 1'b1;
      initial_load <= ~loaded;
      restart      <= cfg_load & loaded & changed & ~stop;

      if (capture) begin
        level_low      <= cfg_level_low;
        level_high     <= cfg_level_high;
        falling        <= cfg_falling;
        source         <= cfg_source;
        source_channel <= cfg_source_channel;
        decimation     <= cfg_decimation;
        sweeps         <= cfg_sweeps;
        mask_enable    <= cfg_mask_enable;
        half_committed <= cfg_mask_half;
      end
    end
  end

endmodule

// Acquisition sizes

package acq_pkg;

  // Lanes per channel, set at the first synthesis
  localparam int LANES = 8;

  localparam int SAMPLE_BITS  = 8;
  localparam int ROWS         = 64;
  localparam int COLUMNS      = 128;
  localparam int BANKS        = 4;
  localparam int BANK_WORDS   = 512;
  localparam int QUEUE_DEPTH  = 4;
  localparam int STAGE_DEPTH  = 4;
  localparam int FIFO_DEPTH   = 4;
  localparam int CHANNELS     = 4;
  localparam int SCAN_CHAINS  = 2;

endpackage

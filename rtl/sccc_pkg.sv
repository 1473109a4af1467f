// ----------------------------------------------------------------------------
// sccc_pkg.sv: decoder sizes, formats and defaults
// ----------------------------------------------------------------------------

package sccc_pkg;

  // Burst and windows
  localparam int WINDOWS          = 4;
  localparam int INFO_BITS        = 1024;
  localparam int CODED_BITS       = 2048;
  localparam int INNER_STEPS      = CODED_BITS / WINDOWS;
  localparam int OUTER_STEPS      = INFO_BITS / WINDOWS;
  localparam int SUBWINDOW        = 16;
  localparam int INNER_SUBWINDOWS = INNER_STEPS / SUBWINDOW;
  localparam int OUTER_SUBWINDOWS = OUTER_STEPS / SUBWINDOW;
  localparam int ITERATIONS       = 8;

  // Stream formats
  localparam int SYMBOL_BEATS     = CODED_BITS / 8;
  localparam int DECISION_BEATS   = INFO_BITS / 32;
  localparam int TAG_BITS         = 16;

  // Number formats
  localparam int LLR_BITS         = 8;
  localparam int METRIC_BITS      = 10;
  localparam int SUM_BITS         = 12;
  localparam int CORR_BITS        = 4;
  localparam int SCALE_BITS       = 5;
  localparam int WEIGHT_BITS      = 6;
  localparam int PHASE_SUM_BITS   = 10;
  localparam int LLR_LIMIT        = 127;
  localparam int OUTER_APRIORI_LIMIT = 80;

  // Memory shapes
  localparam int CHANNEL_WORDS    = 256;
  localparam int CHANNEL_WIDTH    = 128;
  localparam int EXTRINSIC_WORDS  = INNER_STEPS / 2;
  localparam int EXTRINSIC_WIDTH  = WINDOWS * LLR_BITS;
  localparam int PHASE_WORDS      = CODED_BITS / SUBWINDOW;
  localparam int PHASE_WIDTH      = 64;

  // Ring defaults
  localparam logic [31:0] DEFAULT_TABLE = {4'd0, 4'd0, 4'd1, 4'd1, 4'd1, 4'd2, 4'd2, 4'd3};
  localparam logic [4:0]  DEFAULT_SCALE = 5'd12;

endpackage

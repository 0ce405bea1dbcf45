// ============================================================================
// hrd_pkg.sv : shared sizes of the block
// ============================================================================

package hrd_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int LANES         = 4;
  localparam int SAMPLE_BITS   = 10;
  localparam int RESIDUAL_BITS = 12;
  localparam int FILTER_BITS   = 13;
  localparam int TAP_BITS      = 8;
  localparam int BEAT_SAMPLES  = 12;
  localparam int MAX_WIDTH_BEATS = 160;
  localparam int MAX_HEIGHT      = 1080;
  localparam int TILE_GROUPS   = 16;
  localparam int GROUP_SAMPLES = 8;
  localparam int TILE_SLOTS    = 32;
  localparam int MAX_TILE_BITS = 3103;
  localparam int CODE_LENGTHS  = 12;
  localparam int SYMBOLS       = 64;

endpackage

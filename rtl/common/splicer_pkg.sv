// ============================================================================
// splicer_pkg.sv : shared constants of the frame-store splicer
// ============================================================================

package splicer_pkg;

  // Video format
  localparam int SAMPLE_BITS    = 10;
  localparam int BEAT_BITS      = 8 * SAMPLE_BITS;
  localparam int BEATS_PER_SLICE = 192;
  localparam int BLOCKS_PER_SLICE = 24;
  localparam int GREY           = 512;

  // Coefficients and codec
  localparam int COEF_BITS      = 16;
  localparam int SCALE_BITS     = 5;
  localparam int SCALE_DC_ONLY  = 31;
  localparam int SCALE_RESET    = 16;
  localparam int SLOT_BITS      = 4096;
  localparam int START_BITS     = 12;
  localparam int DC_ONLY_START  = 288;

  // Band store
  localparam int BANKS          = 4;
  localparam int WORD_BITS      = 256;
  localparam int WORDS_PER_SLOT = 16;
  localparam int BANK_ADDR_BITS = 11;
  localparam int SLOT_INDEX_BITS = 7;
  localparam int DESC_BITS      = 128;
  localparam int TAG_BITS       = 8;

  // Frame geometry
  localparam int WIDTH_BITS     = 7;
  localparam int X_BITS         = 6;
  localparam int ROW_BITS       = 9;

  // Read path
  localparam int READ_CREDITS   = 8;
  localparam int LATENCY_BITS   = 8;

  // Scan chains per level instance
  localparam int SCAN_TOP       = 10;
  localparam int SCAN_ENCODER   = 12;
  localparam int SCAN_DECODER   = 8;
  localparam int SCAN_ALL       = SCAN_TOP + SCAN_ENCODER + 4 * SCAN_DECODER;

  // Descriptor fields
  localparam int DESC_VALID     = 0;
  localparam int DESC_TAG_LSB   = 1;
  localparam int DESC_SCALE_LSB = 9;
  localparam int DESC_START_LSB = 14;

endpackage

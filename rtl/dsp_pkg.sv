// Shared sizes and mode register fields of the DSP segment.
package dsp_pkg;

  // SIZES
  localparam int TILES = 8;
  localparam int SLICES_PER_TILE = 2;
  localparam int SLICES = TILES * SLICES_PER_TILE;
  localparam int TILE_CHAINS = 4;
  localparam int CASC_W = 64;

  // MODE REGISTER FIELDS
  localparam int MODE_W = 5;
  localparam int MODE_FP = 0;
  localparam int MODE_ACCUMULATE = 1;
  localparam int MODE_ADDEND_LSB = 2;
  localparam int MODE_ADDEND_MSB = 3;
  localparam int MODE_PASS = 4;

  // ADDEND SOURCES
  localparam logic [1:0] ADDEND_ZERO = 2'd0;
  localparam logic [1:0] ADDEND_C = 2'd1;
  localparam logic [1:0] ADDEND_CASCADE_SUBTRACT = 2'd3;

  // FP CONSTANTS
  localparam logic [31:0] FP_CANONICAL_NAN = 32'h7fc0_0000;

endpackage

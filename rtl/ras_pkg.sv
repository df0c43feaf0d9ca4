// Shared sizes and record codes of Teruel-RAS.
package ras_pkg;

  // FRAME AND BANDS
  localparam int FRAME_COLS = 17;               // W, pixel columns a frame
  localparam int FRAME_QP = 4 * FRAME_COLS;     // frame width in quarter pixels
  localparam int FRAME_ROWS = 32;
  localparam int TILES = 4;
  localparam int BAND_ROWS = FRAME_ROWS / TILES;
  localparam int PIXEL_BITS = 5;
  localparam int DELTA_BITS = 8;
  localparam int BEATS_PER_FRAME = 2 * FRAME_COLS;
  localparam int PAIR_FRAMES = 4;

  // CELL LIBRARY
  localparam int LIB_RECORDS = 1024;
  localparam int LIB_ADDR_BITS = 10;
  localparam int LIB_BANKS = 4;
  localparam int COORD_BITS = 24;               // placed coordinates, signed
  localparam int STACK_LEVELS = 8;
  localparam int ACTIVE_ARRAYS = 16;
  localparam int MAX_FRAMES = 4095;

  // RECORD TYPES
  localparam logic [1:0] REC_HEADER = 2'b00;
  localparam logic [1:0] REC_RECT = 2'b01;
  localparam logic [1:0] REC_REF = 2'b10;
  localparam logic [1:0] REC_ARRAY = 2'b11;

  // ERROR FLAGS
  localparam int ERR_OVERFLOW = 0;
  localparam int ERR_DEPTH = 1;
  localparam int ERR_FORMAT = 2;
  localparam int ERR_SLOW = 3;
  localparam int ERR_FLAGS = 4;

  // SCAN
  localparam int TILE_CHAINS = 8;
  localparam int TOP_CHAINS = 8;
  localparam int SCAN_CHAINS = TILES * TILE_CHAINS + TOP_CHAINS;

endpackage

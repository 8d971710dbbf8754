package sbe_pkg;

  // Array sizes
  localparam int OSC_PER_TILE = 64;
  localparam int TILES = 8;
  localparam int OSC_TOTAL = OSC_PER_TILE * TILES;
  localparam int WORDS_PER_ROW = OSC_TOTAL / 128;
  localparam int CYCLES_PER_PASS = OSC_PER_TILE * WORDS_PER_ROW;

  // Number formats
  localparam int COUPLING_BITS = 4;
  localparam int FIELD_BITS = 14;
  localparam int POSITION_BITS = 12;
  localparam int MOMENTUM_BITS = 16;
  localparam int COEFF_BITS = 16;
  localparam int PARTIAL_BITS = 24;
  localparam int ENERGY_BITS = 32;

  // Position walls, X = +-1.0
  localparam int POSITION_ONE = 1024;

  // Macro shapes
  localparam int COUPLING_MACROS = 8;
  localparam int COUPLING_WIDTH = 64;
  localparam int COUPLING_ADDR_BITS = 8;
  localparam int STATE_WIDTH = POSITION_BITS + MOMENTUM_BITS;
  localparam int STATE_ADDR_BITS = 6;

  // Stream frames
  localparam int STREAM_BITS = 256;
  localparam logic [7:0] FRAME_NULL = 8'h00;
  localparam logic [7:0] FRAME_COUPLING = 8'h01;
  localparam logic [7:0] FRAME_STATE = 8'h02;
  localparam int FRAME_PAYLOAD_BEATS = 8;

  // Scan chains
  localparam int TILE_CHAINS = 4;
  localparam int TOP_CHAINS = 2;

endpackage

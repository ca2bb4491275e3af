// Sizes and record layouts shared by the lane and the top.
package fdt_pkg;

  // SIZING
  localparam int N_WIN = 2;                  // adjacent windows per lane
  localparam int WIN = 24;                   // window side, pixels
  localparam int BAND_PIXELS = WIN - 1 + N_WIN;
  localparam int II_COLS = WIN + N_WIN;      // integral entries per row
  localparam int II_BITS = 18;
  localparam int II_ROW_BITS = II_COLS * II_BITS;
  localparam int II_DEPTH = 64;              // rows in the circular buffer
  localparam int CSC_WORDS = 512;
  localparam int NUM_LANES = 4;
  localparam int NUM_TRACKS = 64;
  localparam int NUM_GROUPS = 64;
  localparam int MAX_LEVELS = 24;

  // LINK WIDTHS
  localparam int BAND_W = 128;
  localparam int HIT_W = 32;
  localparam int CSC_ADDR_W = 10;
  localparam int CSC_W = 128;
  localparam int BOX_W = 64;

  // HIT RECORD KINDS
  localparam logic [1:0] HIT_KIND_HIT = 2'b01;
  localparam logic [1:0] HIT_KIND_DONE = 2'b10;
  localparam logic [1:0] HIT_KIND_STATS = 2'b11;

  // BOX RECORD KINDS
  localparam logic [1:0] BOX_KIND_BOX = 2'b01;
  localparam logic [1:0] BOX_KIND_END = 2'b10;

  // LANE CONFIGURATION ADDRESS
  localparam logic [CSC_ADDR_W-1:0] CSC_CFG_ADDR = 10'h200;
  localparam int NORM_W = 17;

  // LANE DATAPATH
  localparam int ROW_SQ_BITS = 21;           // square sum of one row segment
  localparam int SQ_BITS = 26;               // square sum of one window
  localparam int FEATURE_BITS = 22;
  localparam int ROW_COUNT_BITS = 7;         // continuous integral row count
  localparam int ROWS_AHEAD = II_DEPTH - 4;  // builder limit past the window row
  localparam int BAND_QUEUE_DEPTH = 8;
  localparam int SQ_QUEUE_DEPTH = 8;

  localparam logic [31:0] ID_VALUE = 32'h4644_5410 + N_WIN;

endpackage

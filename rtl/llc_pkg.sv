// LLC sub-bank constants

package llc_pkg;

  // line and row sizes
  localparam int LINE_BITS = 512;
  localparam int WORD_BITS = 32;
  localparam int LINE_WORDS = 16;
  localparam int SEG_DATA_BITS = 64;
  localparam int SEG_CHECK_BITS = 8;
  localparam int SEG_BITS = 72;
  localparam int LINE_SEGS = 8;
  localparam int ROW_SEGS = 32;
  localparam int ROW_BITS = ROW_SEGS * SEG_BITS;
  localparam int CODED_SEG_BITS = LINE_SEGS * SEG_BITS;

  // address fields
  localparam int ADDR_BITS = 46;
  localparam int ID_BITS = 12;
  localparam int TAG_BITS = 29;
  localparam int ROW_INDEX_BITS = 9;
  localparam int MACRO_ADDR_BITS = 8;
  localparam int LINE_ADDR_BITS = ADDR_BITS - 6;

  // tag row layout
  localparam int SUPER_TAGS = 4;
  localparam int LINE_STATE_BITS = 10;
  localparam int SUPER_TAG_BITS = TAG_BITS + 4 * LINE_STATE_BITS;
  localparam int LRU_LSB = SUPER_TAGS * SUPER_TAG_BITS;
  localparam int LRU_BITS = 6;
  localparam int TAG_ROW_BITS = 320;
  localparam int TAG_MACROS = 5;
  localparam int DATA_MACROS = 16;
  localparam int CHECK_MACROS = 2;

  // request opcodes
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_FILL = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;
  localparam logic [1:0] OP_INVALIDATE = 2'd3;

  // word codes of the compressed format
  localparam logic [3:0] CODE_ZERO = 4'd0;
  localparam logic [3:0] CODE_SEXT4 = 4'd1;
  localparam logic [3:0] CODE_SEXT8 = 4'd2;
  localparam logic [3:0] CODE_SEXT16 = 4'd3;
  localparam logic [3:0] CODE_HIGH_HALF = 4'd4;
  localparam logic [3:0] CODE_TWO_HALVES = 4'd5;
  localparam logic [3:0] CODE_REPEATED_BYTE = 4'd6;
  localparam logic [3:0] CODE_DICT_FULL = 4'd7;
  localparam logic [3:0] CODE_DICT_HIGH = 4'd8;
  localparam logic [3:0] CODE_RAW = 4'd9;

  // scan chains
  localparam int SCAN_CHAINS = 16;

endpackage

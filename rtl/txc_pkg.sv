// ----------------------------------------------------------------------
// txc_pkg.sv: shared sizes, opcodes and register addresses
// ----------------------------------------------------------------------

package txc_pkg;

  // build size
  localparam int SEGMENTS = 16;

  // stream geometry
  localparam int TAPS        = 8;
  localparam int LINE_PIXELS = 246;
  localparam int WINDOW      = 7;
  localparam int ROW_BUFFERS = 7;

  // fixed timing
  localparam int LATENCY        = 17;
  localparam int DRAIN          = LATENCY + 3;
  localparam int TURNAROUND_MAX = 2500;

  // packet opcodes
  localparam logic [7:0] OP_CFG_WRITE   = 8'h01;
  localparam logic [7:0] OP_TABLE_WRITE = 8'h02;
  localparam logic [7:0] OP_SWATH_START = 8'h03;
  localparam logic [7:0] OP_SWATH_END   = 8'h04;
  localparam logic [7:0] OP_STATUS      = 8'h05;

  // tile registers
  localparam logic [7:0] ADDR_VAR_EDGE = 8'h00;
  localparam logic [7:0] ADDR_CON_EDGE = 8'h10;
  localparam logic [7:0] ADDR_HOM_EDGE = 8'h18;
  localparam int         VAR_EDGES     = 15;
  localparam int         CON_EDGES     = 7;
  localparam int         HOM_EDGES     = 7;

  // top registers
  localparam logic [7:0] ADDR_LIMIT_SCALE  = 8'h80;
  localparam logic [7:0] ADDR_LIMIT_FLOOR  = 8'h81;
  localparam logic [7:0] RESET_LIMIT_SCALE = 8'd48;
  localparam logic [9:0] RESET_LIMIT_FLOOR = 10'd8;

  // result packet kinds
  localparam logic [3:0] WORD_STATISTICS = 4'h1;
  localparam logic [3:0] WORD_STATUS     = 4'h2;

  // field widths
  localparam int COUNT_BITS = 24;
  localparam int SUM_BITS   = 33;
  localparam int SUMSQ_BITS = 40;
  localparam int ENTRY_BITS = COUNT_BITS + SUM_BITS + SUMSQ_BITS;

endpackage

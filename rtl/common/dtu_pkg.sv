// Sizes and codes shared by the slice and the top.
package dtu_pkg;

  // SIZES
  localparam int LANES = 8;              // depth-test lanes per slice, 8 or 4
  localparam int SAMPLES = 8;            // samples per packet (one tile row)
  localparam int DEPTH_BITS = 32;
  localparam int ROW_BITS = SAMPLES * DEPTH_BITS;
  localparam int VPAGE_BITS = 14;
  localparam int TILE_BITS = 8;
  localparam int TILE_ADDR_BITS = VPAGE_BITS + TILE_BITS;
  localparam int PPN_BITS = 24;
  localparam int PTILE_BITS = PPN_BITS + TILE_BITS;
  localparam int PADDR_BITS = 40;
  localparam int SLOTS = 16;
  localparam int ROWS = 8;
  localparam int FRAG_GROUP_BITS = 3 + TILE_ADDR_BITS + 3 + SAMPLES + ROW_BITS;
  localparam int SLICE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 19;

  // SLICE COMMANDS
  localparam logic [1:0] CMD_FLUSH = 2'd0;
  localparam logic [1:0] CMD_INVAL_PAGE = 2'd1;
  localparam logic [1:0] CMD_INVAL_ALL = 2'd2;
  localparam logic [1:0] CMD_FLUSH_INVAL = 2'd3;

  // COMPARE FUNCTIONS
  localparam logic [2:0] FUNC_NEVER = 3'd0;
  localparam logic [2:0] FUNC_LESS = 3'd1;
  localparam logic [2:0] FUNC_EQUAL = 3'd2;
  localparam logic [2:0] FUNC_LEQUAL = 3'd3;
  localparam logic [2:0] FUNC_GREATER = 3'd4;
  localparam logic [2:0] FUNC_NOTEQUAL = 3'd5;
  localparam logic [2:0] FUNC_GEQUAL = 3'd6;
  localparam logic [2:0] FUNC_ALWAYS = 3'd7;

  // L2 READ IDS
  localparam logic [2:0] L2_ID_WALK = 3'd4;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_PT_BASE = 12'h008;
  localparam logic [11:0] REG_CLEAR_DEPTH = 12'h00C;
  localparam logic [11:0] REG_COMMAND = 12'h010;
  localparam logic [11:0] REG_RES_INDEX = 12'h014;
  localparam logic [11:0] REG_RES_DATA = 12'h018;
  localparam logic [11:0] REG_BND_INDEX = 12'h01C;
  localparam logic [11:0] REG_BND_DATA = 12'h020;
  localparam logic [11:0] REG_WALK_COUNT = 12'h024;
  localparam logic [31:0] ID_VALUE = 32'h4454_5501;
  localparam logic [31:0] CLEAR_DEPTH_RESET = 32'h3F80_0000;

  // REGISTER COMMANDS
  localparam logic [2:0] OP_FLUSH = 3'd1;
  localparam logic [2:0] OP_INVAL_PAGE = 3'd2;
  localparam logic [2:0] OP_INVAL_ALL = 3'd3;
  localparam logic [2:0] OP_CLEAR_RES = 3'd4;
  localparam logic [2:0] OP_CLEAR_BND = 3'd5;

  // RESET TIMING
  localparam int DRAIN_LIMIT = 256;      // core cycles before the reset is applied regardless
  localparam int SWEEP_WORDS = 256;

endpackage

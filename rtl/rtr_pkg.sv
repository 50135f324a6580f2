package rtr_pkg;

  // sizing
  localparam int FUNCS_PER_TILE = 128;
  localparam int TILES = 8;
  localparam int FUNCS = TILES * FUNCS_PER_TILE;
  localparam int PFS = 4;
  localparam int FUNC_W = 11;
  localparam int TILE_W = 3;
  localparam int TILE_FUNC_W = $clog2(FUNCS_PER_TILE);

  // header and sideband
  localparam int HDR_W = 128;
  localparam int SIDE_W = 32;
  localparam int SIDE_UR_BIT = 31;

  // slots: {bank, index} over two banks of 256
  localparam int BANK_DEPTH = 256;
  localparam int INDEX_W = 8;
  localparam int SLOT_W = INDEX_W + 1;
  localparam int TILE_SLOT_CAP = 256;
  localparam int CAP_W = 9;

  // tail table: one 32-bit field a function, two functions a word when 256
  localparam int TAIL_WORDS = 128;
  localparam int TAIL_FIELDS_PER_WORD = FUNCS_PER_TILE / TAIL_WORDS;
  localparam int RID_HASH_W = 13;

  // tile queues, tables and lanes
  localparam int TILE_QUEUES = 2 * FUNCS_PER_TILE;
  localparam int QUEUE_W = TILE_FUNC_W + 1;
  localparam int REGFILE_ADDR_W = 7;
  localparam int REGFILE_W = 64;
  localparam int LINK_FIELD_W = 16;
  localparam int TAIL_FIELD_W = 32;

  // header fields read by the tile
  localparam int HDR_IDO_BIT = 18;
  localparam int HDR_RID_LSB = 48;
  localparam int RID_W = 16;

  // merge and UR buffering
  localparam int MERGE_DEPTH = 6;
  localparam int UR_DEPTH = 8;
  localparam int LANE_CREDIT_W = $clog2(MERGE_DEPTH + 1);

  // scan chains
  localparam int TILE_SCAN_CHAINS = 4;
  localparam int TOP_CORE_SCAN_CHAINS = 4;
  localparam int TOP_CTL_SCAN_CHAINS = 1;
  localparam int SCAN_CHAINS = TILES * TILE_SCAN_CHAINS + TOP_CORE_SCAN_CHAINS + TOP_CTL_SCAN_CHAINS;

  // classes
  localparam logic CLASS_P = 1'b0;
  localparam logic CLASS_NP = 1'b1;

  // flow-control event fields
  localparam int FC_FUNC_LSB = 0;
  localparam int FC_CLASS_BIT = 11;
  localparam int FC_STOP_BIT = 12;

  // top: classifier, registers and header out
  localparam int CLASSES = 2;
  localparam int BARS_PER_PF = 6;
  localparam int PF_BARS = 3;
  localparam int BARS = PFS * BARS_PER_PF;
  localparam int ADDR_W = 64;
  localparam int BAR_SIZE_W = 6;
  localparam int BUS_W = 8;
  localparam int FUNCS_PER_BUS = 256;
  localparam int UR_COUNT_W = $clog2(UR_DEPTH + 1);
  localparam int OUT_W = FUNC_W + SIDE_W + HDR_W;
  localparam int COUNTERS = 6;
  localparam int COUNTER_W = 32;
  localparam int AXIL_ADDR_W = 12;
  localparam int AXIL_DATA_W = 32;

endpackage

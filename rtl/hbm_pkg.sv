package hbm_pkg;

  // retiming fifo slots, the tile's sizing parameter (3 to 6)
  localparam int FIFO_DEPTH = 6;

  // phy side
  localparam int LANES = 36;
  localparam int BEATS = 4;
  localparam int HALF_BITS = LANES * BEATS;

  // tsv side
  localparam int GROUPS = 4;
  localparam int GROUP_LANES = 38;
  localparam int TSV_LANES = GROUPS * GROUP_LANES;
  localparam int POS_BITS = 6;
  localparam int MAP_BITS = 2 * 2 * GROUPS * 2 * POS_BITS;

  // row command word
  localparam int ROW_WORD_BITS = 25;
  localparam int ROW_ADDR_LSB = 0;
  localparam int ROW_ADDR_BITS = 14;
  localparam int ROW_BANK_LSB = 14;
  localparam int ROW_OP_LSB = 18;
  localparam int ROW_PC_BIT = 21;
  localparam int ROW_SID_LSB = 22;
  localparam int ROW_PARITY_BIT = 24;
  localparam int ROW_LANE_BITS = 21;

  // column command word
  localparam int COL_WORD_BITS = 17;
  localparam int COL_ADDR_LSB = 0;
  localparam int COL_ADDR_BITS = 6;
  localparam int COL_BANK_LSB = 6;
  localparam int COL_OP_LSB = 10;
  localparam int COL_PC_BIT = 13;
  localparam int COL_SID_LSB = 14;
  localparam int COL_PARITY_BIT = 16;
  localparam int COL_LANE_BITS = 13;

  localparam int BANK_BITS = 4;
  localparam int OP_BITS = 3;
  localparam int DIES = 4;

  // reset stretch in each clock
  localparam int RESET_STRETCH = 8;

endpackage

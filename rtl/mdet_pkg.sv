package mdet_pkg;

  // sizing
  localparam int LANES = 2;
  localparam int SLOT = 16 / LANES;
  localparam int SLOT_BITS = $clog2(SLOT);
  localparam int TILES = 16;
  localparam int COLUMNS = 4;

  // numeric widths
  localparam int SAMPLE_W = 12;
  localparam int COEF_W = 12;
  localparam int CENTER_W = 7;
  localparam int IMAGE_W = 13;
  localparam int LABEL_W = 12;
  localparam int WEIGHT_W = 12;
  localparam int ESHIFT_W = 5;
  localparam int METRIC_W = 18;
  localparam logic [METRIC_W-1:0] METRIC_MAX = '1;
  localparam int MINIMA = 24;
  localparam int GROUPS = 6;
  localparam int MO_W = 4 * METRIC_W;
  localparam int LLR_W = 5;

  // broadcast word
  localparam int BC_FIRST = 0;
  localparam int BC_LAST = 1;
  localparam int BC_SET = 2;
  localparam int BC_ESHIFT = 3;
  localparam int BC_Y = 8;
  localparam int BC_H1 = 56;
  localparam int BC_CENTER = 104;
  localparam int BC_LANE = 118;
  localparam int LANE_W = 64;
  localparam int LANE_Q1 = 0;
  localparam int LANE_Q2 = 26;
  localparam int LANE_LABEL = 52;
  localparam int BC_TW = BC_LANE + LANE_W * LANES;
  localparam int TW_VALID = 0;
  localparam int TW_SET = 1;
  localparam int TW_INDEX = 2;
  localparam int TW_ANT1 = 6;
  localparam int TW_ANT2 = 18;
  localparam int TW_W = 30;
  localparam int BC_W = BC_TW + TW_W;

  // scan
  localparam int TILE_CHAINS = 2;
  localparam int TOP_CHAINS = 33;

endpackage

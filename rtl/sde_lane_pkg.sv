// Pipeline depth of one disparity lane.
package sde_lane_pkg;

  localparam int PRODUCT_STAGES = 3;              // partial products, Re and Im, absolute values
  localparam int FOLD_STAGES    = 1;
  localparam int DIVIDER_STEPS  = 16;             // one quotient bit a stage
  localparam int TABLE_STAGES   = 3;              // index copies, lookup, interpolation
  localparam int SCORE_STAGES   = 4;              // quadrant and products, two sums, score

  localparam int LANE_STAGES = PRODUCT_STAGES + FOLD_STAGES + DIVIDER_STEPS + TABLE_STAGES + SCORE_STAGES;

endpackage

// Merge-and-gather unit package

package mgu_pkg;

  // sizing
  localparam int QUEUE_DEPTH = 4;
  localparam int SLICES = 8;
  localparam int LISTS = 4;
  localparam int TAGS = 64;

  // credit pools
  localparam int LIST_WORDS = 64;
  localparam int REQ_SLOTS = 2;
  localparam int RSP_SLOTS = 2;
  localparam int LANE_CREDITS = 8;

  // addressing
  localparam int POS_W = 32;
  localparam int SEG_W = 20;
  localparam int ADDR_W = 10;
  localparam int TAG_W = 6;
  localparam int ROW_W = 64;

  // merge operations
  localparam logic OP_INTERSECT = 1'b0;
  localparam logic OP_UNION = 1'b1;

endpackage

package tle_pkg;

  // queue and buffer sizes
  localparam int QUEUE_DEPTH = 32;
  localparam int INGRESS_DEPTH = 64;
  localparam int EGRESS_DEPTH = 64;

  // beat and slot layout
  localparam int SLOTS = 8;
  localparam int TAG_BITS = 16;
  localparam int KEY_BITS = 32;
  localparam int VALUE_BITS = 32;
  localparam int NODE_BITS = 11;
  localparam int REQ_SLOT_BITS = TAG_BITS + KEY_BITS;
  localparam int RSP_SLOT_BITS = TAG_BITS + 1 + VALUE_BITS + NODE_BITS;

  // partitions and lanes
  localparam int PARTS = 4;
  localparam int PART_SLOTS = 4;
  localparam int LANES = 2;

  // ring frame
  localparam int FRAME_BITS = 80;
  localparam int FRAME_VALID = 79;
  localparam int FRAME_OP_HI = 78;
  localparam int FRAME_OP_LO = 77;
  localparam int FRAME_DONE = 76;
  localparam int FRAME_ALLOWED = 75;
  localparam int FRAME_NODE_HI = 74;
  localparam int FRAME_NODE_LO = 64;

  localparam logic [1:0] OP_NONE = 2'b00;
  localparam logic [1:0] OP_PAUSE = 2'b01;
  localparam logic [1:0] OP_WRITE = 2'b10;
  localparam logic [1:0] OP_RESUME = 2'b11;

  // ring timing
  localparam int RING_READY_DELAY = 8;

  // scan chains: 0 to 7 on clk, 8 on ring_clk
  localparam int SCAN_CHAINS = 9;

endpackage

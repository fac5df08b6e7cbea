package stlf_pkg;

  // forwarding window and store queue
  localparam int FWD_ENTRIES = 32;
  localparam int SQ_ENTRIES = 64;
  localparam int SQ_BITS = $clog2(SQ_ENTRIES) + 1;
  localparam int SLOT_BITS = $clog2(FWD_ENTRIES);

  // predictor table
  localparam int WAYS = 4;
  localparam int SETS = 256;
  localparam int SET_BITS = 8;
  localparam int TAG_BITS = 10;
  localparam int CONF_BITS = 2;
  localparam int SOURCES = 3;
  localparam int DIST_BITS = 6;
  localparam int SOURCE_BITS = DIST_BITS + 3 + 8;
  localparam int ENTRY_BITS = 64;

  // load pipes and port widths
  localparam int PIPES = 2;
  localparam int PC_BITS = 48;
  localparam int LQID_BITS = 7;
  localparam int MATCH_BITS = 8 * FWD_ENTRIES;
  localparam int FLIT_BITS = 48;
  localparam int NODE_BITS = 7;
  localparam int SCAN_CHAINS = 17;

endpackage

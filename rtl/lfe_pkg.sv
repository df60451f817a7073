package lfe_pkg;

  // fabric
  localparam int NUM_LINKS = 192;
  localparam int LINK_W = 8;
  localparam int NUM_DEST = 128;
  localparam int NUM_SLICES = 4;

  // slice residue store
  localparam int NUM_CELLS = 1024;
  localparam int CELL_W = 10;
  localparam int NUM_BANKS = 4;
  localparam int BANK_ADDR_W = 8;

  // in-flight list entries, 8 to 24
  localparam int INFLIGHT_DEPTH = 20;

  // plan
  localparam int NUM_GROUPS = 8;
  localparam int GROUP_W = 3;

  // load stream
  localparam int LOAD_GROUPS = 24;
  localparam int LOAD_GROUP_W = 5;
  localparam int BUCKET_W = 4;
  localparam int LINKS_PER_LOAD_GROUP = 8;

  // reachability banks
  localparam int REACH_BANKS = 3;
  localparam int REACH_LINKS = 64;

  // table port
  localparam int TABLE_ROW_W = 8;
  localparam int TABLE_WORD_W = 3;

  // scan chains per level
  localparam int SLICE_SCAN_CHAINS = 12;
  localparam int ROUTE_MAP_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 8;
  localparam int SCAN_CHAINS = NUM_SLICES * SLICE_SCAN_CHAINS + ROUTE_MAP_SCAN_CHAINS + TOP_SCAN_CHAINS;

endpackage

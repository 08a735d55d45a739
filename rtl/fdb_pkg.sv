package fdb_pkg;

  // sizes
  localparam int PORTS = 8;
  localparam int BANKS = 4;
  localparam int REQUESTERS = 9;
  localparam int HOST = 8;
  localparam int QUEUE_DEPTH = 3;
  localparam int DELAY = 15;
  localparam int FB_WIDTH = 136;

  // request fields
  localparam int OP_WIDTH = 3;
  localparam int INDEX_WIDTH = 10;
  localparam int MASK_WIDTH = 8;
  localparam int DATA_WIDTH = 64;
  localparam int ID_WIDTH = 3;
  localparam int REQUESTER_WIDTH = 4;

  // bank operations
  localparam logic [2:0] OP_LOOKUP = 3'd0;
  localparam logic [2:0] OP_IMAGE_READ = 3'd1;
  localparam logic [2:0] OP_IMAGE_WRITE = 3'd2;
  localparam logic [2:0] OP_ENTRY_READ = 3'd3;
  localparam logic [2:0] OP_ENTRY_WRITE = 3'd4;

  // entry fields
  localparam int ENTRY_VALID = 63;
  localparam int ENTRY_TYPE = 62;
  localparam int ENTRY_TAG_HIGH = 61;
  localparam int ENTRY_TAG_LOW = 41;
  localparam int ENTRY_MASK_HIGH = 40;
  localparam int ENTRY_MASK_LOW = 33;
  localparam int ENTRY_OFFSET_HIGH = 32;
  localparam int ENTRY_OFFSET_LOW = 18;
  localparam int ENTRY_LENGTH_HIGH = 17;
  localparam int ENTRY_LENGTH_LOW = 7;
  localparam int ENTRY_INCREMENT_HIGH = 6;
  localparam int ENTRY_INCREMENT_LOW = 5;

  // host packets
  localparam logic [3:0] HOST_REG_WRITE = 4'h1;
  localparam logic [3:0] HOST_REG_READ = 4'h2;
  localparam logic [3:0] HOST_ENTRY_WRITE = 4'h3;
  localparam logic [3:0] HOST_ENTRY_READ = 4'h4;
  localparam logic [3:0] HOST_IMAGE_WRITE = 4'h5;
  localparam logic [3:0] HOST_IMAGE_READ = 4'h6;
  localparam logic [3:0] HOST_RESET_NOTICE = 4'hf;

  localparam logic [3:0] STATUS_OK = 4'h0;
  localparam logic [3:0] STATUS_BAD_OPERATION = 4'h1;
  localparam logic [3:0] STATUS_BAD_LENGTH = 4'h2;
  localparam logic [3:0] STATUS_RESET = 4'h3;
  localparam logic [3:0] STATUS_PARITY = 4'h4;
  localparam logic [3:0] STATUS_BAD_ADDRESS = 4'h5;

  // port counters
  localparam int COUNTERS = 15;
  localparam int COUNT_FRAMES = 0;
  localparam int COUNT_LOOKUPS = 1;
  localparam int COUNT_HITS = 2;
  localparam int COUNT_MISSES = 3;
  localparam int COUNT_PARITY = 4;
  localparam int COUNT_LENGTH = 5;
  localparam int COUNT_LATE = 6;
  localparam int COUNT_RX_ERROR_WRITE = 7;
  localparam int COUNT_DROPPED = 8;
  localparam int COUNT_LAT_4 = 9;
  localparam int COUNT_LAT_5 = 10;
  localparam int COUNT_LAT_6 = 11;
  localparam int COUNT_LAT_7 = 12;
  localparam int COUNT_LAT_OVER = 13;
  localparam int COUNT_LAT_MAX = 14;

endpackage

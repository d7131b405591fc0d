package hist_pkg;

  // sizes
  localparam int NUM_LEVELS = 4;
  localparam int LEVEL_BITS = 3;
  localparam int NUM_CHANNELS = 4;
  localparam int NUM_PIXELS = 8;
  localparam int PIXEL_BITS = 3;
  localparam int TS_BITS = 12;
  localparam int NUM_BINS = 512;
  localparam int BIN_BITS = 9;
  localparam int COUNT_BITS = 16;
  localparam int RATE_BITS = 16;
  localparam int RATE_FRACTION = 12;
  localparam int SHOTS_PER_SUBFRAME = 8;
  localparam int NUM_RETURNS = 4;
  localparam int SCAN_CHAINS = 8;

  // memory words
  localparam int BINS_PER_WORD = 4;
  localparam int WORD_ADDR_BITS = 7;
  localparam int WORD_BITS = 64;

  // rate codes
  localparam logic [RATE_BITS-1:0] RATE_CEILING = 16'hffff;

  // configuration fields
  localparam int WINDOW_BITS = 12;
  localparam int DEAD_BITS = 4;
  localparam int FRAME_LEN_BITS = 13;
  localparam int WINDOW_DEFAULT = 1152;
  localparam int DEAD_BINS_DEFAULT = 4;
  localparam int FRAME_LEN_DEFAULT = 1;
  localparam int LOW_RATE_DEFAULT = 256;

  // register addresses
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_WINDOW = 16'h0001;
  localparam logic [15:0] REG_DEAD_BINS = 16'h0002;
  localparam logic [15:0] REG_FRAME_LEN = 16'h0003;
  localparam logic [15:0] REG_LOW_RATE = 16'h0004;
  localparam logic [15:0] REG_DUMP = 16'h0005;
  localparam logic [15:0] REG_PIXEL_MASK0 = 16'h0008;
  localparam logic [15:0] REG_STATUS = 16'h0010;
  localparam logic [15:0] REG_DROPPED_PACKETS = 16'h0011;
  localparam logic [15:0] REG_BAD_PACKETS = 16'h0012;
  localparam logic [15:0] REG_SUBFRAMES = 16'h0013;
  localparam logic [15:0] REG_LEVELS = 16'h0014;
  localparam logic [31:0] ID_VALUE = 32'h4849_0001;

  // packet types
  localparam logic [3:0] PKT_WRITE = 4'h1;
  localparam logic [3:0] PKT_READ = 4'h2;
  localparam logic [3:0] PKT_RESPONSE = 4'h3;
  localparam logic [3:0] PKT_RESULT = 4'h4;
  localparam int MAX_REQUEST_WORDS = 16;
  localparam int CHANNEL_WORDS = 5;
  localparam int DUMP_WORDS = NUM_BINS / BINS_PER_WORD;

endpackage

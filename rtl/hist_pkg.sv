package hist_pkg;

  // sizes
  localparam int NUM_LEVELS = 3;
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

  // correction arithmetic
  localparam int CORRECTION_LATENCY = 7;
  localparam int MERGE_LATENCY = 3;
  localparam int TRIALS_BITS = 19;
  localparam int WEIGHT_BITS = TRIALS_BITS;
  localparam int EXPONENT_BITS = 5;
  localparam int RECIP_INDEX_BITS = 5;
  localparam int RECIP_INTERP_BITS = 9;
  localparam int RECIP_FRACTION = 16;
  localparam int RECIP_DELTA_BITS = 11;
  localparam int LOG_INDEX_BITS = 5;
  localparam int LOG_INTERP_BITS = 9;
  localparam int LOG_FRACTION = 16;
  localparam int LOG_DELTA_BITS = 11;
  localparam int QUOTIENT_FRACTION = 14;
  localparam logic [LOG_FRACTION-1:0] LN2_FIXED = 16'd45426;
  localparam int MERGE_MANTISSA_BITS = 10;
  localparam int MERGE_GUARD_BITS = 2;
  localparam int MERGE_RECIP_BITS = 12;
  typedef enum logic [1:0] {STATE_UNUSED, STATE_BLIND, STATE_SATURATED, STATE_NORMAL} level_state_t;

  // top: return word of a result packet
  localparam int RETURN_BITS = 32;
  localparam int RETURN_RATE = 0;
  localparam int RETURN_BIN = 16;
  localparam int RETURN_LEVEL_SAT = 25;
  localparam int RETURN_SAT = 30;
  localparam int RETURN_VALID = 31;

  // inbound requests between stream_in and config_registers
  localparam int REQUEST_BITS = 48;
  localparam logic [1:0] REQUEST_HEADER = 2'd0;
  localparam logic [1:0] REQUEST_WORD = 2'd1;
  localparam logic [1:0] REQUEST_LAST = 2'd2;
  localparam logic [1:0] REQUEST_BAD = 2'd3;

endpackage

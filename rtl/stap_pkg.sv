package stap_pkg;

  // sizing
  localparam int MAC_LANES = 1;
  localparam int FRAME_CYCLES = 48 / MAC_LANES;
  localparam int NEW_CYCLES = 16 / MAC_LANES;
  localparam int WORDS_PER_SET = FRAME_CYCLES;

  // array and channels
  localparam int ELEMENTS = 4;
  localparam int TAPS = 3;
  localparam int DIM = ELEMENTS * TAPS;
  localparam int CHANNELS = 16;
  localparam int PARTS = 4;
  localparam int LOCAL_CHANNELS = CHANNELS / PARTS;
  localparam int TRI_WORDS = DIM * (DIM + 1) / 2;
  localparam int BURST_BEATS = CHANNELS * DIM;

  // scan chains, set from the flop count of the first synthesis
  localparam int PART_SCAN_CHAINS = 12;
  localparam int TOP_SCAN_CHAINS = 32;
  localparam int SCAN_CHAINS = PARTS * PART_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // register ring
  localparam logic [7:0] RING_NODE_ADDR = 8'h2A;
  localparam logic [7:0] RING_CMD_WRITE = 8'h01;
  localparam logic [7:0] RING_CMD_READ = 8'h02;
  localparam logic [7:0] RING_STATUS_ACK = 8'h01;
  localparam logic [7:0] RING_STATUS_BUSY = 8'h02;
  localparam logic [7:0] RING_STATUS_ERROR = 8'h03;

endpackage

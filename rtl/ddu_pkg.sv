package ddu_pkg;

  // field stream
  localparam int KEY_BYTES   = 16;
  localparam int KEY_BITS    = 128;
  localparam int LEN_BITS    = 5;
  localparam int SLOT_BITS   = 43;
  localparam int FIELD_BITS  = 176;
  localparam int PATCH_BITS  = 64;
  localparam int PAYLOAD_BITS = 528;

  // hash and banks
  localparam logic [31:0] HASH_MULTIPLIER = 32'h9E37_79B1;
  localparam int BANKS       = 4;
  localparam int BANK_BITS   = 2;
  localparam int SETS        = 256;
  localparam int SET_BITS    = 8;

  // ways per bank: 2 to 4, set from the first synthesis
  localparam int WAYS        = 4;
  localparam int WAY_BITS    = 2;

  // arena
  localparam int HANDLE_BITS = 21;
  localparam int GRANULE_BYTES = 8;
  localparam int WNUM_BITS   = 10;

  // credits between the band and each bank
  localparam int BANK_FIFO_DEPTH = 8;
  localparam int RESULT_CREDITS  = 8;
  localparam int WRITE_CREDITS   = 4;

  // meta word: one 32-bit field per way
  localparam int META_WAY_BITS = 32;
  localparam int META_BITS   = 128;

  // AXI4 write master
  localparam int AXI_ADDR_BITS = 48;
  localparam int AXI_DATA_BITS = 128;
  localparam int AXI_STRB_BITS = 16;
  localparam int AXI_ID_BITS   = 4;

  // APB slave
  localparam int APB_ADDR_BITS = 12;
  localparam int APB_DATA_BITS = 32;

  // scan
  localparam int BANK_CHAINS = 4;
  localparam int TOP_CHAINS  = 4;
  localparam int SCAN_PORTS  = 20;

  // memory BIST: one fail bit per macro
  localparam int BANK_RAMS   = 5;
  localparam int TOP_RAMS    = 2;
  localparam int ALL_RAMS    = 22;

  typedef struct packed {
    logic                   valid;
    logic [3:0]             len_m1;
    logic [HANDLE_BITS-1:0] handle;
    logic                   parity;
  } meta_way_t;

endpackage

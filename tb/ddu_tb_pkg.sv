`timescale 1ns/1ps

package ddu_tb_pkg;

  localparam logic [31:0] HASH_MULTIPLIER = 32'h9E37_79B1;

  // multiplicative inverse of the hash multiplier modulo 2**32
  localparam logic [31:0] HASH_INVERSE = 32'h0E8B_2F51;

  localparam int unsigned WAYS = 4;
  localparam int unsigned IN_FLIGHT_LIMIT = 256;
  localparam int unsigned OUTSTANDING_LIMIT = 16;
  localparam int unsigned ARENA_LIMIT_RESET = 32'h001F_FFFF;

  // register offsets
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CTRL          = 12'h004;
  localparam logic [11:0] REG_STATUS        = 12'h008;
  localparam logic [11:0] REG_BIST_FAIL     = 12'h00C;
  localparam logic [11:0] REG_ARENA_BASE_LO = 12'h010;
  localparam logic [11:0] REG_ARENA_BASE_HI = 12'h014;
  localparam logic [11:0] REG_ARENA_LIMIT   = 12'h018;
  localparam logic [11:0] REG_ALLOC_PTR     = 12'h01C;
  localparam logic [11:0] REG_ERROR_HANDLE  = 12'h020;
  localparam logic [11:0] REG_FIELDS        = 12'h024;
  localparam logic [11:0] REG_HITS          = 12'h028;
  localparam logic [11:0] REG_INSERTS       = 12'h02C;
  localparam logic [11:0] REG_NULLS         = 12'h030;
  localparam logic [11:0] REG_BAD_LENGTH    = 12'h034;
  localparam logic [11:0] REG_PARITY_ERRORS = 12'h038;
  localparam logic [11:0] REG_BIST_CYCLES   = 12'h03C;

  localparam logic [31:0] ID_VALUE = 32'h4444_5501;

  // bits 31:27 of each way's field in a meta word, unused and written 0
  localparam logic [127:0] META_UNUSED = {4{32'hF800_0000}};

  localparam logic [31:0] CTRL_ENABLE     = 32'h1;
  localparam logic [31:0] CTRL_CLEAR      = 32'h2;
  localparam logic [31:0] CTRL_BIST_START = 32'h4;

  localparam int STATUS_IDLE         = 0;
  localparam int STATUS_CLEARING     = 1;
  localparam int STATUS_BIST_BUSY    = 2;
  localparam int STATUS_BIST_DONE    = 3;
  localparam int STATUS_BIST_REFUSED = 4;
  localparam int STATUS_WRITE_ERROR  = 5;
  localparam int STATUS_PARITY_ERROR = 6;

  typedef struct packed {
    logic [42:0]  slot;
    logic [4:0]   len;
    logic [127:0] key;
  } field_t;

  // a key is its length and its bytes below the length
  typedef logic [132:0] key_id_t;

  function automatic logic [127:0] key_mask(logic [127:0] key, logic [4:0] len);
    logic [127:0] masked;
    masked = '0;
    for (int i = 0; i < 16; i++) begin
      if (i < int'(len)) masked[8*i +: 8] = key[8*i +: 8];
    end
    return masked;
  endfunction

  function automatic logic [31:0] key_fold(logic [127:0] key, logic [4:0] len);
    logic [127:0] masked;
    logic [31:0] fold;
    masked = key_mask(key, len);
    fold = masked[31:0] ^ masked[63:32] ^ masked[95:64] ^ masked[127:96];
    fold[7:0] = fold[7:0] ^ {3'b000, len};
    return fold;
  endfunction

  function automatic logic [31:0] key_hash(logic [127:0] key, logic [4:0] len);
    logic [63:0] product;
    product = 64'(key_fold(key, len)) * 64'(HASH_MULTIPLIER);
    return product[31:0];
  endfunction

  function automatic int key_bank(logic [127:0] key, logic [4:0] len);
    logic [31:0] hash;
    hash = key_hash(key, len);
    return int'(hash[31:30]);
  endfunction

  function automatic int key_set(logic [127:0] key, logic [4:0] len);
    logic [31:0] hash;
    hash = key_hash(key, len);
    return int'(hash[29:22]);
  endfunction

  // bank and set as one index, 0 to 1023
  function automatic int key_place(logic [127:0] key, logic [4:0] len);
    return key_bank(key, len) * 256 + key_set(key, len);
  endfunction

  function automatic key_id_t key_id(logic [127:0] key, logic [4:0] len);
    return {len, key_mask(key, len)};
  endfunction

  function automatic bit length_good(logic [4:0] len);
    return len >= 5'd1 && len <= 5'd16;
  endfunction

  function automatic int granules(int len);
    return (len > 8) ? 2 : 1;
  endfunction

  // handle that the bump allocator gives a key of the given size
  function automatic longint aligned_handle(longint pointer, int size);
    if (size == 2 && pointer[0]) return pointer + 1;
    return pointer;
  endfunction

  function automatic bit allocation_fits(longint pointer, int size, longint limit);
    return aligned_handle(pointer, size) + size <= limit;
  endfunction

  // key bytes of a chosen length whose hash lands in a chosen bank and set
  function automatic logic [127:0] key_for_place(int bank, int set, int len, logic [31:0] low_bits,
                                                 logic [127:0] random_bytes);
    logic [31:0] hash;
    logic [63:0] product;
    logic [31:0] fold;
    logic [127:0] key;
    hash = {bank[1:0], set[7:0], low_bits[21:0]};
    product = 64'(hash) * 64'(HASH_INVERSE);
    fold = product[31:0] ^ {27'd0, len[4:0]};
    key = key_mask(random_bytes, 5'(len));
    key[31:0] = fold ^ key[63:32] ^ key[95:64] ^ key[127:96];
    return key;
  endfunction

endpackage

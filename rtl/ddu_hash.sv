module ddu_hash
  import ddu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 advance,
  input  logic                 in_valid,
  input  logic [KEY_BITS-1:0]  in_key,
  input  logic [LEN_BITS-1:0]  in_len,
  input  logic [SLOT_BITS-1:0] in_slot,
  output logic                 out_valid,
  output logic [KEY_BITS-1:0]  out_key,
  output logic [LEN_BITS-1:0]  out_len,
  output logic [SLOT_BITS-1:0] out_slot,
  output logic                 out_bad,
  output logic [BANK_BITS-1:0] out_bank,
  output logic [SET_BITS-1:0]  out_set
);

  function automatic int ones_below(int position);
    int count;
    count = 0;
    for (int i = 0; i < position; i++) begin
      count += int'(HASH_MULTIPLIER[i]);
    end
    return count;
  endfunction

  // one partial product per set bit of the multiplier (19)
  localparam int PRODUCTS = ones_below(32);
  localparam int LEVEL1   = 2 * (PRODUCTS / 3) + PRODUCTS % 3;
  localparam int LEVEL2   = 2 * (LEVEL1 / 3) + LEVEL1 % 3;
  localparam int LEVEL3   = 2 * (LEVEL2 / 3) + LEVEL2 % 3;
  localparam int LEVEL4   = 2 * (LEVEL3 / 3) + LEVEL3 % 3;
  localparam int LEVEL5   = 2 * (LEVEL4 / 3) + LEVEL4 % 3;
  localparam int LEVEL6   = 2 * (LEVEL5 / 3) + LEVEL5 % 3;

  logic                         bad_length;
  logic [31:0]                  fold;
  logic [PRODUCTS-1:0][31:0]    products;
  logic [LEVEL1-1:0][31:0]      level1;
  logic [LEVEL2-1:0][31:0]      level2;
  logic [LEVEL3-1:0][31:0]      level3;
  logic [LEVEL4-1:0][31:0]      level4;
  logic [LEVEL5-1:0][31:0]      level5;
  logic [LEVEL6-1:0][31:0]      level6;
  logic [BANK_BITS+SET_BITS-1:0] index;

  logic                         s1_valid_q;
  logic [KEY_BITS-1:0]          s1_key_q;
  logic [LEN_BITS-1:0]          s1_len_q;
  logic [SLOT_BITS-1:0]         s1_slot_q;
  logic                         s1_bad_q;
  logic [LEVEL4-1:0][31:0]      s1_rows_q;
  logic                         s2_valid_q;
  logic [KEY_BITS-1:0]          s2_key_q;
  logic [LEN_BITS-1:0]          s2_len_q;
  logic [SLOT_BITS-1:0]         s2_slot_q;
  logic                         s2_bad_q;
  logic [BANK_BITS+SET_BITS-1:0] s2_index_q;
  logic                         s1_clk;
  logic                         s2_clk;

  assign bad_length = (in_len == '0) || (in_len > LEN_BITS'(KEY_BYTES));

  // fold of the masked key, and length
  assign fold = in_key[31:0] ^ in_key[63:32] ^ in_key[95:64] ^ in_key[127:96] ^ {{(32-LEN_BITS){1'b0}}, in_len};

  // partial products of fold * HASH_MULTIPLIER, low 32 bits
  for (genvar j = 0; j < 32; j++) begin : g_product
    if (HASH_MULTIPLIER[j]) begin : g_set
      assign products[ones_below(j)] = fold << j;
    end
  end

  // wallace tree of 3:2 compressors (Integer Multiplication in Digital Hardware: VHDL Implementation,
  // section 2.2.5), stage 1: 19 rows to 4
  ddu_hash_csa #(.ROWS_IN(PRODUCTS)) u_level1 (.rows_in(products), .rows_out(level1));
  ddu_hash_csa #(.ROWS_IN(LEVEL1))   u_level2 (.rows_in(level1),   .rows_out(level2));
  ddu_hash_csa #(.ROWS_IN(LEVEL2))   u_level3 (.rows_in(level2),   .rows_out(level3));
  ddu_hash_csa #(.ROWS_IN(LEVEL3))   u_level4 (.rows_in(level3),   .rows_out(level4));

  ddu_clock_gate u_s1_gate (
    .clk     (clk),
    .enable  (advance && in_valid),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_key_q  <= in_key;
    s1_len_q  <= in_len;
    s1_slot_q <= in_slot;
    s1_bad_q  <= bad_length;
    s1_rows_q <= level4;
  end

  // stage 2: 4 rows to 2, final add
  ddu_hash_csa #(.ROWS_IN(LEVEL4)) u_level5 (.rows_in(s1_rows_q), .rows_out(level5));
  ddu_hash_csa #(.ROWS_IN(LEVEL5)) u_level6 (.rows_in(level5),    .rows_out(level6));

  assign index = (BANK_BITS+SET_BITS)'((level6[0] + level6[1]) >> (32 - BANK_BITS - SET_BITS));

  ddu_clock_gate u_s2_gate (
    .clk     (clk),
    .enable  (advance && s1_valid_q),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .gclk    (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_key_q   <= s1_key_q;
    s2_len_q   <= s1_len_q;
    s2_slot_q  <= s1_slot_q;
    s2_bad_q   <= s1_bad_q;
    s2_index_q <= index;
  end

  // valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
      s2_valid_q <= 1'b0;
    end else if (advance) begin
      s1_valid_q <= in_valid;
      s2_valid_q <= s1_valid_q;
    end
  end

  assign out_valid = s2_valid_q;
  assign out_key   = s2_key_q;
  assign out_len   = s2_len_q;
  assign out_slot  = s2_slot_q;
  assign out_bad   = s2_bad_q;
  assign out_bank  = s2_index_q[SET_BITS +: BANK_BITS];
  assign out_set   = s2_index_q[SET_BITS-1:0];

endmodule

module ddu_bank_way_compare
  import ddu_pkg::*;
(
  input  logic [KEY_BITS-1:0]      stored_key,
  input  logic [26:0]              stored_meta,
  input  logic [KEY_BITS-1:0]      lookup_key,
  input  logic [3:0]               lookup_len_m1,
  output logic                     hit,
  output logic                     good,
  output logic                     parity_error,
  output logic [HANDLE_BITS-1:0]   handle
);

  meta_way_t field;
  logic      key_equal;
  logic      len_equal;

  assign field        = stored_meta;
  assign parity_error = ^field;
  assign good         = field.valid & !parity_error;
  assign len_equal    = field.len_m1 == lookup_len_m1;
  assign key_equal    = stored_key == lookup_key;
  assign hit          = good & len_equal & key_equal;
  assign handle       = field.handle;

endmodule

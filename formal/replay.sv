// The lines from the replay assign to the end of the register block are those of ddu_bank, and
// formal/Makefile compares them with rtl/ddu_bank.sv before each proof. Everything else that the
// bank feeds into them is a free input.
module replay_control (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  outcome_stall,
  input  logic                  write_q,
  input  logic                  head_valid,
  input  logic                  clear_active,
  input  logic [3:0]            entry_tokens,
  input  logic [3:0]            result_tokens,
  input  logic [1:0]            head_set,
  input  logic [1:0]            compare_set,
  output logic                  replay,
  output logic                  reissue,
  output logic                  issue,
  output logic                  read_fire,
  output logic [1:0]            sram_read_set,
  output logic                  compare,
  output logic                  read_valid,
  output logic                  capture_valid,
  output logic                  compare_valid,
  output logic [6:0]            internal
);
  logic       read_stale;
  logic       capture_stale;
  logic       compare_stale;
  logic       replay_q;
  logic [1:0] phase_q;
  logic       stale_q;

  assign internal = {read_stale, capture_stale, compare_stale, phase_q, stale_q};

  assign replay    = outcome_stall | (replay_q & !((phase_q == 2'd0) & !stale_q));
  assign reissue   = replay & compare_valid & !outcome_stall & !write_q;
  assign issue     = !replay & head_valid & (entry_tokens != '0) & (result_tokens != '0) & !write_q & !clear_active;
  assign read_fire = issue | reissue;
  assign sram_read_set = replay ? compare_set : head_set;
  assign compare   = compare_valid & !compare_stale & !replay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid    <= 1'b0;
      read_stale    <= 1'b0;
      capture_valid <= 1'b0;
      capture_stale <= 1'b0;
      compare_valid <= 1'b0;
      compare_stale <= 1'b0;
      replay_q      <= 1'b0;
      phase_q       <= 2'd0;
      stale_q       <= 1'b0;
    end else begin
      read_valid    <= replay ? compare_valid : issue;
      read_stale    <= replay & !reissue;
      capture_valid <= read_valid;
      capture_stale <= read_stale;
      compare_valid <= capture_valid;
      compare_stale <= capture_stale;
      replay_q      <= replay;
      phase_q       <= (!replay || (phase_q == 2'd2)) ? 2'd0 : phase_q + 2'd1;
      stale_q       <= (replay & compare_valid & !reissue) | (read_valid & read_stale) | (capture_valid & capture_stale);
    end
  end
endmodule

// replay.sby ties the mutated register's output in u_mutant to its constant, as the mutant run ties the
// flop. The ports assertion compares what the rest of the bank reads. The proof of replay_q at 1 also
// asserts that the registers other than replay_q agree, because the ports alone are not inductive: an
// outcome stall can hold replay high for any number of cycles while the copies' phases differ.
module replay_miter #(
  parameter bit COMPARE_INTERNAL = 1'b0
) (
  input logic       clk,
  input logic       rst_n,
  input logic       outcome_stall,
  input logic       write_q,
  input logic       head_valid,
  input logic       clear_active,
  input logic [3:0] entry_tokens,
  input logic [3:0] result_tokens,
  input logic [1:0] head_set,
  input logic [1:0] compare_set
);
  logic [9:0] bank_seen;
  logic [9:0] mutant_seen;
  logic [6:0] bank_internal;
  logic [6:0] mutant_internal;

  replay_control u_bank (
    .clk, .rst_n, .outcome_stall, .write_q, .head_valid, .clear_active,
    .entry_tokens, .result_tokens, .head_set, .compare_set,
    .replay        (bank_seen[0]),
    .reissue       (bank_seen[1]),
    .issue         (bank_seen[2]),
    .read_fire     (bank_seen[3]),
    .sram_read_set (bank_seen[5:4]),
    .compare       (bank_seen[6]),
    .read_valid    (bank_seen[7]),
    .capture_valid (bank_seen[8]),
    .compare_valid (bank_seen[9]),
    .internal      (bank_internal)
  );

  replay_control u_mutant (
    .clk, .rst_n, .outcome_stall, .write_q, .head_valid, .clear_active,
    .entry_tokens, .result_tokens, .head_set, .compare_set,
    .replay        (mutant_seen[0]),
    .reissue       (mutant_seen[1]),
    .issue         (mutant_seen[2]),
    .read_fire     (mutant_seen[3]),
    .sram_read_set (mutant_seen[5:4]),
    .compare       (mutant_seen[6]),
    .read_valid    (mutant_seen[7]),
    .capture_valid (mutant_seen[8]),
    .compare_valid (mutant_seen[9]),
    .internal      (mutant_internal)
  );

  // the registers hold no defined value until the first reset
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) if (!rst_n) reset_seen <= 1'b1;

  always_comb begin
    if (reset_seen) begin
      ports: assert (bank_seen == mutant_seen);
      if (COMPARE_INTERNAL) registers: assert (bank_internal == mutant_internal);
    end
  end
endmodule

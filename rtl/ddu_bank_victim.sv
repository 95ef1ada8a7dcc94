module ddu_bank_victim
  import ddu_pkg::*;
(
  input  logic [WAYS-1:0]     pending,
  input  logic [WAYS-1:0]     good,
  input  logic [WAY_BITS-1:0] pointer,
  output logic                found,
  output logic [WAY_BITS-1:0] way
);

  logic                empty_found;
  logic [WAY_BITS-1:0] empty_way;
  logic                turn_found;
  logic [WAY_BITS-1:0] turn_way;

  // first invalid way with no insert pending
  always_comb begin
    empty_found = 1'b0;
    empty_way   = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (!pending[w] && !good[w]) begin
        empty_found = 1'b1;
        empty_way   = WAY_BITS'(w);
      end
    end
  end

  logic [(2**WAY_BITS)-1:0] blocked;

  // ways past WAYS count as pending
  always_comb begin
    blocked           = '1;
    blocked[WAYS-1:0] = pending;
  end

  // round-robin way, moved on past the pending ones
  always_comb begin
    logic [WAY_BITS:0]   sum;
    logic [WAY_BITS-1:0] candidate;
    turn_found = 1'b0;
    turn_way   = '0;
    for (int k = WAYS - 1; k >= 0; k--) begin
      sum       = {1'b0, pointer} + (WAY_BITS+1)'(k);
      candidate = (sum >= (WAY_BITS+1)'(WAYS)) ? WAY_BITS'(sum - (WAY_BITS+1)'(WAYS)) : WAY_BITS'(sum);
      if (!blocked[candidate]) begin
        turn_found = 1'b1;
        turn_way   = candidate;
      end
    end
  end

  assign found = turn_found;
  assign way   = empty_found ? empty_way : turn_way;

endmodule

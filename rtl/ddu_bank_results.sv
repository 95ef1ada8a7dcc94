module ddu_bank_results
  import ddu_pkg::*;
#(
  parameter int DEPTH       = 8,
  parameter int INDEX_BITS  = 3,
  parameter int ENTRY_BITS  = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   push,
  input  logic                   push_ready,
  input  logic [ENTRY_BITS-1:0]  push_entry,
  input  logic                   push_insert,
  input  logic [HANDLE_BITS-1:0] push_handle,
  input  logic [WNUM_BITS-1:0]   push_wnum,

  input  logic                   grant,
  input  logic [ENTRY_BITS-1:0]  grant_entry,
  input  logic [HANDLE_BITS-1:0] grant_handle,
  input  logic                   grant_refused,
  input  logic [WNUM_BITS-1:0]   grant_wnum,

  input  logic                   credit,
  output logic                   pop,
  output logic                   empty,

  output logic                   res_valid,
  output logic [HANDLE_BITS-1:0] res_handle,
  output logic                   res_inserted,
  output logic [WNUM_BITS-1:0]   res_wnum
);

  localparam int CREDIT_BITS = 4;

  logic [DEPTH-1:0]                  used;
  logic [DEPTH-1:0]                  ready;
  logic [DEPTH-1:0]                  insert;
  logic [DEPTH-1:0][ENTRY_BITS-1:0]  entry;
  logic [DEPTH-1:0][HANDLE_BITS-1:0] handle;
  logic [DEPTH-1:0][WNUM_BITS-1:0]   wnum;
  logic [INDEX_BITS-1:0]             read_pointer;
  logic [INDEX_BITS-1:0]             write_pointer;
  logic [CREDIT_BITS-1:0]            credits;
  logic [DEPTH-1:0]                  filled;
  logic                              bypass;
  logic                              store;

  // an outcome that is complete and finds the queue empty goes straight to the output register
  assign empty  = !used[read_pointer];
  assign bypass = push & push_ready & empty & (credits != '0);
  assign store  = push & !bypass;
  assign pop    = (used[read_pointer] & ready[read_pointer] & (credits != '0)) | bypass;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      filled[i] = used[i] & !ready[i] & grant & (entry[i] == grant_entry);
    end
  end

  // slot flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used          <= '0;
      read_pointer  <= '0;
      write_pointer <= '0;
    end else begin
      if (pop && !bypass) begin
        used[read_pointer] <= 1'b0;
        read_pointer       <= read_pointer + 1'b1;
      end
      if (store) begin
        used[write_pointer] <= 1'b1;
        write_pointer       <= write_pointer + 1'b1;
      end
    end
  end

  // slot contents
  // The slot at the write pointer is written on every push, also when the outcome goes past the queue, to keep
  // the late bypass term off its enables. A waiting slot takes the grant of its entry.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && (write_pointer == INDEX_BITS'(i))) begin
        ready[i]  <= push_ready;
        insert[i] <= push_insert;
        entry[i]  <= push_entry;
        handle[i] <= push_handle;
        wnum[i]   <= push_wnum;
      end else if (filled[i]) begin
        ready[i]  <= 1'b1;
        insert[i] <= insert[i] & !grant_refused;
        handle[i] <= grant_handle;
        wnum[i]   <= grant_wnum;
      end
    end
  end

  // result credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(RESULT_CREDITS);
    end else begin
      credits <= credits + {{(CREDIT_BITS-1){1'b0}}, credit} - {{(CREDIT_BITS-1){1'b0}}, pop};
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    res_handle   <= bypass ? push_handle : handle[read_pointer];
    res_inserted <= bypass ? push_insert : insert[read_pointer];
    res_wnum     <= bypass ? push_wnum : wnum[read_pointer];
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(store && used[write_pointer]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credits <= CREDIT_BITS'(RESULT_CREDITS));

endmodule

module ddu_bank_index_fifo #(
  parameter int DEPTH      = 8,
  parameter int INDEX_BITS = 3,
  parameter int WIDTH      = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             valid,
  output logic [WIDTH-1:0] head,
  output logic [WIDTH-1:0] head_next
);

  logic [INDEX_BITS-1:0] read_pointer;
  logic [INDEX_BITS-1:0] write_pointer;
  logic [INDEX_BITS:0]   count;
  logic [WIDTH-1:0]      slots [DEPTH];
  logic                  head_from_push;

  // the head is a register of its own, so that its users start from a flip-flop
  assign valid          = count != '0;
  assign head_from_push = push & ((count == '0) | ((count == (INDEX_BITS+1)'(1)) & pop));
  assign head_next      = head_from_push ? push_data : (pop ? slots[read_pointer + 1'b1] : head);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      count <= count + {{INDEX_BITS{1'b0}}, push} - {{INDEX_BITS{1'b0}}, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      slots[write_pointer] <= push_data;
    end
    head <= head_next;
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(pop && !valid));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push && !pop && (count == (INDEX_BITS+1)'(DEPTH))));

endmodule

module ddu_bank_fifo #(
  parameter int DEPTH      = 8,
  parameter int INDEX_BITS = 3,
  parameter int WIDTH      = 141
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS:0]   count;
  logic                  stored;
  logic                  write;
  logic                  take;
  logic [WIDTH-1:0]      slot_data [DEPTH];

  // an empty fifo passes the port register straight through
  assign stored     = count != '0;
  assign head_valid = stored | push;
  assign head_data  = stored ? slot_data[read_index] : push_data;
  assign take       = pop & stored;
  assign write      = push & (stored | !pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index  <= '0;
      write_index <= '0;
      count       <= '0;
    end else begin
      if (take) begin
        read_index <= read_index + 1'b1;
      end
      if (write) begin
        write_index <= write_index + 1'b1;
      end
      count <= count + {{INDEX_BITS{1'b0}}, write} - {{INDEX_BITS{1'b0}}, take};
    end
  end

  // storage, one gated register per slot
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic             slot_clock;
    logic [WIDTH-1:0] data;

    ddu_clock_gate u_gate (
      .clk     (clk),
      .enable  (write && (write_index == INDEX_BITS'(i))),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .gclk    (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      data <= push_data;
    end

    assign slot_data[i] = data;
  end

  // a push into a full fifo means the dispatcher sent without a credit
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(write && !take && (count == (INDEX_BITS+1)'(DEPTH))));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) count <= (INDEX_BITS+1)'(DEPTH));

endmodule

module ddu_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_n,
  output logic rst_immediate_n
);

  logic       clear_n;
  logic [1:0] release_sync;
  logic [1:0] assert_sync;

  assign clear_n = rst_async_n | test_mode;

  // asynchronous clear, synchronous release
  // both flops stay off the scan chains because the kit's only flop with a
  // clear has no scan form
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      release_sync <= 2'b00;
    end else begin
      release_sync <= {release_sync[0], 1'b1};
    end
  end

  // two plain flops, so that the assertion also reaches the logic on an edge
  always_ff @(posedge clk) begin
    assert_sync <= {assert_sync[0], release_sync[1]};
  end

  assign rst_n = assert_sync[1] | test_mode;

  // for outputs that must follow the reset pin without a clock edge
  assign rst_immediate_n = release_sync[1] | test_mode;

endmodule

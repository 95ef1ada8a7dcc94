`timescale 1ns/1ps

module scan_shifter #(
  parameter int chains = 4,
  parameter bit verdicts = 1'b0
) (
  input  logic              clk,
  output logic [chains-1:0] scan_in,
  input  logic [chains-1:0] scan_out
);

  localparam int margin = 100;

  int length [chains];
  int inverted [chains];
  int traced [chains];
  string label [chains];
  int cycles;
  bit streams [chains][];
  logic outputs [chains][];

  // delay and polarity at which scan_out repeats the stream, or -1
  function automatic int measure(int chain, output bit flipped);
    for (int delay = 1; delay + margin <= cycles; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit same = 1'b1;
        for (int t = delay; t < cycles && same; t++) begin
          same = outputs[chain][t] === (streams[chain][t - delay] ^ polarity[0]);
        end
        if (same) begin
          flipped = polarity[0];
          return delay;
        end
      end
    end
    flipped = 1'b0;
    return -1;
  endfunction

  initial begin : run
    int longest;
    bit failed;
    logic [31:0] state [chains];

    scan_in = '0;
    longest = 0;
    failed = 1'b0;

    for (int chain = 0; chain < chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("chain %0d: no expected length given", chain);
        $display("SCAN FAIL");
        $fatal(1);
      end
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain])) inverted[chain] = length[chain] % 2;
      if (!$value$plusargs($sformatf("traced%0d=%%d", chain), traced[chain])) traced[chain] = 1;
      label[chain] = "";
      if ($value$plusargs($sformatf("label%0d=%%s", chain), label[chain])) begin
        for (int i = 0; i < label[chain].len(); i++) begin
          if (label[chain][i] == ".") label[chain][i] = " ";
        end
        label[chain] = {" (", label[chain], ")"};
      end
      if (length[chain] > longest) longest = length[chain];
      state[chain] = 32'h1ace_b00c ^ (32'h0101_0101 * (chain + 1));
    end
    cycles = longest + 2 * margin;
    for (int chain = 0; chain < chains; chain++) begin
      streams[chain] = new[cycles];
      outputs[chain] = new[cycles];
    end
    $display("shifting %0d cycles through %0d chains", cycles, chains);

    // sample what the last edge shifted out, then drive the next bit
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int chain = 0; chain < chains; chain++) begin
        outputs[chain][t] = scan_out[chain];
        state[chain] = {state[chain][30:0], state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0]};
        streams[chain][t] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
    end

    for (int chain = 0; chain < chains; chain++) begin
      bit flipped;
      int delay;
      bit good;
      string found;
      delay = measure(chain, flipped);
      good = delay == length[chain] && flipped == inverted[chain][0] && traced[chain] != 0;
      if (delay < 0)
        found = $sformatf("scan_out does not follow scan_in within %0d cycles, expected length %0d", cycles - margin,
                          length[chain]);
      else
        found = $sformatf("length %0d (expected %0d), %s (expected %s)", delay, length[chain],
                          flipped ? "inverted" : "true", inverted[chain] ? "inverted" : "true");
      if (verdicts)
        $display("chain %0d%s: SCAN %s, %s%s", chain, label[chain], good ? "PASS" : "FAIL", found,
                 traced[chain] ? "" : ", netlist trace fails");
      else
        $display("chain %0d%s: %s%s", chain, label[chain], found, delay < 0 || good ? "" : ", MISMATCH");
      failed |= !good;
    end

    if (failed) begin
      $display("SCAN FAIL");
      $fatal(1);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule

module scan_shift_tb;

  localparam int chains = 4;

  logic clk = 1'b0;
  wire [chains-1:0] scan_in;
  wire [chains-1:0] scan_out;

  always #5 clk = ~clk;

  ddu_bank dut (
    .clk(clk),
    .rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .alc_gnt(1'b0),
    .alc_handle(21'd0),
    .ctl_bist_start(1'b0),
    .ctl_clear(1'b0),
    .dsp_valid(1'b0),
    .dsp_key(128'd0),
    .dsp_len(5'd0),
    .dsp_set(8'd0),
    .res_credit(1'b0),
    .wrq_credit(1'b0),
    .alc_req(), .alc_two(), .ctl_bist_done(), .ctl_busy(), .ctl_idle(), .dsp_credit(),
    .res_inserted(), .res_valid(), .wrq_valid(), .ctl_bist_fail(), .ctl_parity_errors(),
    .res_handle(), .res_wnum(), .wrq_handle(), .wrq_key(), .wrq_len()
  );

  scan_shifter #(.chains(chains)) shifter (.clk(clk), .scan_in(scan_in), .scan_out(scan_out));

endmodule

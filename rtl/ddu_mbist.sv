module ddu_mbist #(
  parameter int RAMS       = 5,
  parameter int ADDR_BITS  = 8,
  parameter int DATA_BITS  = 128,
  parameter int WORDS      = 256,
  parameter int READ_DELAY = 3
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           start,
  output logic                           select,
  output logic                           busy,
  output logic                           done,
  output logic [RAMS-1:0]                fail,
  output logic                           ram_ce,
  output logic                           ram_we,
  output logic [ADDR_BITS-1:0]           ram_addr,
  output logic [DATA_BITS-1:0]           ram_wdata,
  input  logic [RAMS-1:0][DATA_BITS-1:0] rdata
);

  localparam logic [ADDR_BITS-1:0] LAST_ADDRESS = ADDR_BITS'(WORDS - 1);
  localparam logic [2:0]           LAST_ELEMENT = 3'd5;

  logic                        issuing;
  logic                        checkerboard;
  logic [2:0]                  element;
  logic                        second;
  logic [ADDR_BITS-1:0]        address;
  logic [READ_DELAY+1:0]       finish;

  logic                        single;
  logic                        down;
  logic                        read;
  logic                        value;
  logic                        step_done;
  logic                        at_end;
  logic                        last_step;
  logic                        odd_bit;
  logic                        even_bit;

  logic                        write_even;
  logic                        write_odd;
  logic [READ_DELAY-1:0]       check_pipe;
  logic [READ_DELAY-1:0]       even_pipe;
  logic [READ_DELAY-1:0]       odd_pipe;
  logic [DATA_BITS-1:0]        expected;
  logic [RAMS-1:0]             mismatch;

  // march c-: w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0
  assign single    = (element == 3'd0) || (element == LAST_ELEMENT);
  assign down      = (element == 3'd3) || (element == 3'd4);
  assign read      = (element == LAST_ELEMENT) || ((element != 3'd0) && !second);
  assign value     = single ? 1'b0 : (read ? ~element[0] : element[0]);
  assign step_done = single || second;
  assign at_end    = address == (down ? '0 : LAST_ADDRESS);
  assign last_step = step_done && at_end && (element == LAST_ELEMENT) && checkerboard;

  // data bits: solid, or 0x55 bytes inverted on odd addresses
  assign odd_bit  = value ^ (checkerboard & address[0]);
  assign even_bit = odd_bit ^ checkerboard;

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      select  <= 1'b0;
      done    <= 1'b0;
      checkerboard <= 1'b0;
      element <= 3'd0;
      second  <= 1'b0;
      address <= '0;
    end else if (start && !select) begin
      issuing <= 1'b1;
      select  <= 1'b1;
      done    <= 1'b0;
      checkerboard <= 1'b0;
      element <= 3'd0;
      second  <= 1'b0;
      address <= '0;
    end else if (issuing) begin
      if (!step_done) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (!at_end) begin
          address <= down ? address - 1'b1 : address + 1'b1;
        end else if (element != LAST_ELEMENT) begin
          element <= element + 3'd1;
          address <= (element == 3'd2 || element == 3'd3) ? LAST_ADDRESS : '0;
        end else if (!checkerboard) begin
          checkerboard <= 1'b1;
          element <= 3'd0;
          address <= '0;
        end else begin
          issuing <= 1'b0;
        end
      end
    end else if (finish[READ_DELAY+1]) begin
      select <= 1'b0;
      done   <= 1'b1;
    end
  end

  assign busy = select;

  // commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_ce <= issuing;
      ram_we <= issuing & ~read;
    end
  end

  always_ff @(posedge clk) begin
    ram_addr   <= address;
    write_even <= even_bit;
    write_odd  <= odd_bit;
  end

  assign ram_wdata = {(DATA_BITS / 2){write_odd, write_even}};

  // expected data, aligned with rdata
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_pipe <= '0;
      finish     <= '0;
    end else begin
      check_pipe[0] <= ram_ce & ~ram_we;
      for (int k = 1; k < READ_DELAY; k++) begin
        check_pipe[k] <= check_pipe[k-1];
      end
      finish[0] <= issuing & last_step;
      for (int k = 1; k < READ_DELAY + 2; k++) begin
        finish[k] <= finish[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    even_pipe[0] <= write_even;
    odd_pipe[0]  <= write_odd;
    for (int k = 1; k < READ_DELAY; k++) begin
      even_pipe[k] <= even_pipe[k-1];
      odd_pipe[k]  <= odd_pipe[k-1];
    end
  end

  assign expected = {(DATA_BITS / 2){odd_pipe[READ_DELAY-1], even_pipe[READ_DELAY-1]}};

  // compare, then fold into the sticky fail bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch <= '0;
    end else begin
      for (int i = 0; i < RAMS; i++) begin
        mismatch[i] <= check_pipe[READ_DELAY-1] && (rdata[i] != expected);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (start && !select) begin
      fail <= '0;
    end else begin
      fail <= fail | mismatch;
    end
  end

endmodule

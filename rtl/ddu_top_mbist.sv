module ddu_top_mbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  output logic         busy,
  output logic         done,
  output logic [1:0]   fail,
  output logic         slot_select,
  output logic         slot_ce,
  output logic         slot_we,
  output logic [5:0]   slot_addr,
  output logic [255:0] slot_wdata,
  input  logic [255:0] slot_rdata,
  output logic         patch_select,
  output logic         patch_ce,
  output logic         patch_we,
  output logic [6:0]   patch_addr,
  output logic [63:0]  patch_wdata,
  input  logic [63:0]  patch_rdata
);

  logic slot_busy;
  logic slot_done;
  logic patch_busy;
  logic patch_done;

  // u_slot_ram, 64 x 256, one port
  ddu_mbist #(
    .RAMS      (1),
    .ADDR_BITS (6),
    .DATA_BITS (256),
    .WORDS     (64)
  ) u_slot_mbist (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .select    (slot_select),
    .busy      (slot_busy),
    .done      (slot_done),
    .fail      (fail[0]),
    .ram_ce    (slot_ce),
    .ram_we    (slot_we),
    .ram_addr  (slot_addr),
    .ram_wdata (slot_wdata),
    .rdata     (slot_rdata)
  );

  // u_patch_ram, 128 x 64, write and read ports
  ddu_mbist #(
    .RAMS      (1),
    .ADDR_BITS (7),
    .DATA_BITS (64),
    .WORDS     (128)
  ) u_patch_mbist (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .select    (patch_select),
    .busy      (patch_busy),
    .done      (patch_done),
    .fail      (fail[1]),
    .ram_ce    (patch_ce),
    .ram_we    (patch_we),
    .ram_addr  (patch_addr),
    .ram_wdata (patch_wdata),
    .rdata     (patch_rdata)
  );

  assign busy = slot_busy || patch_busy;
  assign done = slot_done && patch_done;

endmodule

`timescale 1ns/1ps

module bist_top_tb;

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_BIST_FAIL   = 12'h00C;
  localparam logic [11:0] REG_ARENA_LO    = 12'h010;
  localparam logic [11:0] REG_ALLOC_PTR   = 12'h01C;
  localparam logic [11:0] REG_FIELDS      = 12'h024;
  localparam logic [11:0] REG_HITS        = 12'h028;
  localparam logic [11:0] REG_INSERTS     = 12'h02C;
  localparam logic [11:0] REG_NULLS       = 12'h030;
  localparam logic [11:0] REG_BAD_LENGTH  = 12'h034;
  localparam logic [11:0] REG_BIST_CYCLES = 12'h03C;

  localparam logic [31:0] CTRL_ENABLE     = 32'h1;
  localparam logic [31:0] CTRL_BIST_START = 32'h4;

  localparam logic [31:0] IDLE         = 32'h01;
  localparam logic [31:0] CLEARING     = 32'h02;
  localparam logic [31:0] BIST_BUSY    = 32'h04;
  localparam logic [31:0] BIST_DONE    = 32'h08;
  localparam logic [31:0] BIST_REFUSED = 32'h10;
  localparam logic [31:0] STATUS_BITS  = 32'h7F;

  localparam int bist_limit = 15000;
  localparam int march_floor = 5120;
  localparam logic [47:0] arena_base = 48'h0000_0004_0000;
  localparam int keys_per_bank = 3;

  // clk at 941 ps, pclk at 100 MHz, asynchronous
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always begin
    #0.470 clk = 1'b1;
    #0.471 clk = 1'b0;
  end

  initial begin
    #3.3;
    forever #5 pclk = ~pclk;
  end

  // ports are sampled and driven on a copy of clk that lags it by the clock latency of the port registers
  realtime port_latency = 0.0;
  logic port_clk = 1'b0;

  always @(clk) port_clk <= #(port_latency) clk;

  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         fld_valid = 1'b0;
  logic [175:0] fld_data = '0;
  logic         pat_ready = 1'b0;
  logic         m_axi_awready = 1'b0;
  logic         m_axi_wready = 1'b0;
  logic         m_axi_bvalid = 1'b0;
  logic [1:0]   m_axi_bresp = 2'd0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;

  wire          fld_ready;
  wire          pat_valid;
  wire [63:0]   pat_data;
  wire          m_axi_awvalid;
  wire [3:0]    m_axi_awid;
  wire [47:0]   m_axi_awaddr;
  wire [7:0]    m_axi_awlen;
  wire [2:0]    m_axi_awsize;
  wire [1:0]    m_axi_awburst;
  wire          m_axi_wvalid;
  wire [127:0]  m_axi_wdata;
  wire [15:0]   m_axi_wstrb;
  wire          m_axi_wlast;
  wire          m_axi_bready;
  wire [31:0]   apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire [19:0]   scan_out;

  ddu_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .fld_valid(fld_valid),
    .fld_ready(fld_ready),
    .fld_data(fld_data),
    .pat_valid(pat_valid),
    .pat_ready(pat_ready),
    .pat_data(pat_data),
    .pay_in(528'd0),
    .pay_out(),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_awid(m_axi_awid),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awsize(m_axi_awsize),
    .m_axi_awburst(m_axi_awburst),
    .m_axi_awlock(),
    .m_axi_awcache(),
    .m_axi_awprot(),
    .m_axi_awqos(),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .m_axi_bid(4'd0),
    .m_axi_bresp(m_axi_bresp),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  clocking port_cb @(posedge port_clk);
    default input #1step;
    input fld_valid, fld_ready, pat_valid, pat_ready, pat_data;
    input m_axi_awvalid, m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst;
    input m_axi_wvalid, m_axi_wdata, m_axi_wstrb, m_axi_wlast, m_axi_bvalid, m_axi_bready;
  endclocking

  clocking apb_cb @(posedge pclk);
    default input #1step;
    input apb_prdata, apb_pready, apb_pslverr;
  endclocking

  int errors = 0;
  string run_name = "bist";

  function automatic void fail(string message);
    errors++;
    $display("error: %s", message);
  endfunction

  // one stuck read data bit of a macro model, by the macro's name in Interface, Memory BIST
`define STUCK(target, value) begin if (hold) force target = value; else release target; end

  task automatic inject(string name, bit hold);
    case (name)
`ifdef BIST_NETLIST
      "u_bank0.u_key0":  `STUCK(dut.u_bank0.\u_key0.u_macro .rd_out[5], 1'b1)
      "u_bank0.u_key1":  `STUCK(dut.u_bank0.\u_key1.u_macro .rd_out[77], 1'b0)
      "u_bank0.u_key2":  `STUCK(dut.u_bank0.\g_key2.u_key2.u_macro .rd_out[127], 1'b1)
      "u_bank0.u_key3":  `STUCK(dut.u_bank0.\g_key3.u_key3.u_macro .rd_out[0], 1'b0)
      "u_bank0.u_meta":  `STUCK(dut.u_bank0.\u_meta.u_macro .rd_out[2], 1'b1)
      "u_bank1.u_key0":  `STUCK(dut.u_bank1.\u_key0.u_macro .rd_out[64], 1'b0)
      "u_bank1.u_key1":  `STUCK(dut.u_bank1.\u_key1.u_macro .rd_out[13], 1'b1)
      "u_bank1.u_key2":  `STUCK(dut.u_bank1.\g_key2.u_key2.u_macro .rd_out[99], 1'b0)
      "u_bank1.u_key3":  `STUCK(dut.u_bank1.\g_key3.u_key3.u_macro .rd_out[31], 1'b1)
      "u_bank1.u_meta":  `STUCK(dut.u_bank1.\u_meta.u_macro .rd_out[96], 1'b0)
      "u_bank2.u_key0":  `STUCK(dut.u_bank2.\u_key0.u_macro .rd_out[120], 1'b1)
      "u_bank2.u_key1":  `STUCK(dut.u_bank2.\u_key1.u_macro .rd_out[45], 1'b0)
      "u_bank2.u_key2":  `STUCK(dut.u_bank2.\g_key2.u_key2.u_macro .rd_out[8], 1'b1)
      "u_bank2.u_key3":  `STUCK(dut.u_bank2.\g_key3.u_key3.u_macro .rd_out[88], 1'b0)
      "u_bank2.u_meta":  `STUCK(dut.u_bank2.\u_meta.u_macro .rd_out[33], 1'b1)
      "u_bank3.u_key0":  `STUCK(dut.u_bank3.\u_key0.u_macro .rd_out[71], 1'b0)
      "u_bank3.u_key1":  `STUCK(dut.u_bank3.\u_key1.u_macro .rd_out[126], 1'b1)
      "u_bank3.u_key2":  `STUCK(dut.u_bank3.\g_key2.u_key2.u_macro .rd_out[54], 1'b0)
      "u_bank3.u_key3":  `STUCK(dut.u_bank3.\g_key3.u_key3.u_macro .rd_out[17], 1'b1)
      "u_bank3.u_meta":  `STUCK(dut.u_bank3.\u_meta.u_macro .rd_out[65], 1'b0)
      "u_slot_ram":      `STUCK(dut.\u_slot_ram.u_macro .rd_out[200], 1'b1)
      "u_patch_ram":     `STUCK(dut.\u_patch_ram.u_macro .rdata_out[63], 1'b0)
`else
      "u_bank0.u_key0":  `STUCK(dut.u_bank0.u_key0.u_macro.rd_out[5], 1'b1)
      "u_bank0.u_key1":  `STUCK(dut.u_bank0.u_key1.u_macro.rd_out[77], 1'b0)
      "u_bank0.u_key2":  `STUCK(dut.u_bank0.g_key2.u_key2.u_macro.rd_out[127], 1'b1)
      "u_bank0.u_key3":  `STUCK(dut.u_bank0.g_key3.u_key3.u_macro.rd_out[0], 1'b0)
      "u_bank0.u_meta":  `STUCK(dut.u_bank0.u_meta.u_macro.rd_out[2], 1'b1)
      "u_bank1.u_key0":  `STUCK(dut.u_bank1.u_key0.u_macro.rd_out[64], 1'b0)
      "u_bank1.u_key1":  `STUCK(dut.u_bank1.u_key1.u_macro.rd_out[13], 1'b1)
      "u_bank1.u_key2":  `STUCK(dut.u_bank1.g_key2.u_key2.u_macro.rd_out[99], 1'b0)
      "u_bank1.u_key3":  `STUCK(dut.u_bank1.g_key3.u_key3.u_macro.rd_out[31], 1'b1)
      "u_bank1.u_meta":  `STUCK(dut.u_bank1.u_meta.u_macro.rd_out[96], 1'b0)
      "u_bank2.u_key0":  `STUCK(dut.u_bank2.u_key0.u_macro.rd_out[120], 1'b1)
      "u_bank2.u_key1":  `STUCK(dut.u_bank2.u_key1.u_macro.rd_out[45], 1'b0)
      "u_bank2.u_key2":  `STUCK(dut.u_bank2.g_key2.u_key2.u_macro.rd_out[8], 1'b1)
      "u_bank2.u_key3":  `STUCK(dut.u_bank2.g_key3.u_key3.u_macro.rd_out[88], 1'b0)
      "u_bank2.u_meta":  `STUCK(dut.u_bank2.u_meta.u_macro.rd_out[33], 1'b1)
      "u_bank3.u_key0":  `STUCK(dut.u_bank3.u_key0.u_macro.rd_out[71], 1'b0)
      "u_bank3.u_key1":  `STUCK(dut.u_bank3.u_key1.u_macro.rd_out[126], 1'b1)
      "u_bank3.u_key2":  `STUCK(dut.u_bank3.g_key2.u_key2.u_macro.rd_out[54], 1'b0)
      "u_bank3.u_key3":  `STUCK(dut.u_bank3.g_key3.u_key3.u_macro.rd_out[17], 1'b1)
      "u_bank3.u_meta":  `STUCK(dut.u_bank3.u_meta.u_macro.rd_out[65], 1'b0)
      "u_slot_ram":      `STUCK(dut.u_slot_ram.u_macro.rd_out[200], 1'b1)
      "u_patch_ram":     `STUCK(dut.u_patch_ram.u_macro.rdata_out[63], 1'b0)
`endif
      default: if (hold) fail($sformatf("no fault is known for %s", name));
    endcase
  endtask

  function automatic string macro_name(int bit_index);
    if (bit_index == 20) return "u_slot_ram";
    if (bit_index == 21) return "u_patch_ram";
    if (bit_index % 5 == 4) return $sformatf("u_bank%0d.u_meta", bit_index / 5);
    return $sformatf("u_bank%0d.u_key%0d", bit_index / 5, bit_index % 5);
  endfunction

  // APB master
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int waited;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    @(apb_cb);
    while (apb_cb.apb_pready !== 1'b1 && waited < 200) begin
      waited++;
      @(apb_cb);
    end
    rdata = apb_cb.apb_prdata;
    error = apb_cb.apb_pslverr;
    if (waited >= 200) begin
      fail($sformatf("APB access to %h not completed after 200 pclk cycles", addr));
      error = 1'b1;
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    apb_access(1'b0, addr, '0, data, error);
    if (error !== 1'b0) fail($sformatf("read of %h completed with PSLVERR", addr));
    if ($isunknown(data)) fail($sformatf("read of %h returned %h", addr, data));
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    apb_access(1'b1, addr, data, ignored, error);
    if (error !== 1'b0) fail($sformatf("write of %h completed with PSLVERR", addr));
  endtask

  // read STATUS until (STATUS & mask) == value
  task automatic status_wait(input logic [31:0] mask, input logic [31:0] value, input string what,
                             output logic [31:0] status, input int limit = 2000);
    for (int poll = 0; poll < limit; poll++) begin
      reg_read(REG_STATUS, status);
      if ((status & mask) == value) return;
    end
    fail($sformatf("%s: STATUS %h after %0d reads", what, status, limit));
  endtask

  // field source, patch sink and AXI slave
  typedef struct {
    logic [127:0] key;
    int           len;
    logic [42:0]  slot;
  } field_t;

  typedef struct {
    logic [47:0]  addr;
    logic [127:0] data;
    logic [15:0]  strb;
  } write_t;

  field_t       source [$];
  field_t       in_flight [$];
  logic [47:0]  aw_queue [$];
  write_t       w_queue [$];
  longint       response_due [$];
  int           response_handle [$];
  write_t       written [int];
  bit           answered [int];
  longint       cycle = 0;
  bit           ports_on = 1'b0;
  int           patches = 0;
  int           writes = 0;
  logic [63:0]  held_patch;
  bit           patch_held = 1'b0;

  // a key is its length and its bytes below the length
  int           handle_of [logic [132:0]];
  logic [132:0] key_at [int];
  int           fields_sent = 0;
  int           new_keys = 0;
  int           repeats = 0;

  function automatic logic [127:0] masked(logic [127:0] key, int len);
    logic [127:0] result = '0;
    for (int i = 0; i < len; i++) result[8*i +: 8] = key[8*i +: 8];
    return result;
  endfunction

  function automatic int bank_of(logic [127:0] key, int len);
    logic [127:0] bytes = masked(key, len);
    logic [31:0] fold = bytes[31:0] ^ bytes[63:32] ^ bytes[95:64] ^ bytes[127:96];
    logic [63:0] product;
    fold[7:0] = fold[7:0] ^ 8'(len);
    product = 64'(fold) * 64'h9E37_79B1;
    return int'(product[31:30]);
  endfunction

  function automatic void take_patch(logic [63:0] patch);
    field_t field;
    logic [132:0] id;
    int handle;
    patches++;
    if (in_flight.size() == 0) begin
      fail($sformatf("patch %h with no field in flight", patch));
      return;
    end
    field = in_flight.pop_front();
    handle = int'(patch[63:43]);
    if (patch[42:0] !== field.slot) begin
      fail($sformatf("patch %0d: slot %h, expected %h (patches out of order)", patches, patch[42:0], field.slot));
      return;
    end
    id = {5'(field.len), masked(field.key, field.len)};
    if (handle_of.exists(id)) begin
      repeats++;
      if (handle != handle_of[id]) begin
        fail($sformatf("slot %h: handle %0d for a stored key, expected its handle %0d", field.slot, handle,
                       handle_of[id]));
      end
      return;
    end
    new_keys++;
    if (handle == 0) begin
      fail($sformatf("slot %h: null handle for a new key", field.slot));
      return;
    end
    if (key_at.exists(handle)) begin
      fail($sformatf("slot %h: handle %0d is already held by another key", field.slot, handle));
    end
    handle_of[id] = handle;
    key_at[handle] = id;
    if (!answered.exists(handle)) begin
      fail($sformatf("slot %h: patch with handle %0d before the response to its write", field.slot, handle));
    end else begin
      logic [127:0] data = '0;
      logic [15:0] strb = '0;
      for (int i = 0; i < field.len; i++) begin
        data[8*((8*handle + i) % 16) +: 8] = field.key[8*i +: 8];
        strb[(8*handle + i) % 16] = 1'b1;
      end
      if (written[handle].data !== data || written[handle].strb !== strb) begin
        fail($sformatf("handle %0d: written %h strobes %h, expected %h strobes %h", handle,
                       written[handle].data, written[handle].strb, data, strb));
      end
    end
  endfunction

  function automatic void take_write(logic [47:0] addr, write_t beat);
    int handle = int'((addr - arena_base) >> 3);
    writes++;
    if (addr < arena_base || addr[2:0] != 3'd0) fail($sformatf("write to %h, outside the arena or unaligned", addr));
    if (written.exists(handle)) fail($sformatf("second write of handle %0d", handle));
    beat.addr = addr;
    written[handle] = beat;
    response_due.push_back(cycle + 3);
    response_handle.push_back(handle);
  endfunction

  initial begin : ports
    forever begin
      @(port_cb);
      cycle++;
      if (ports_on) begin
        if ($isunknown({port_cb.fld_ready, port_cb.pat_valid, port_cb.m_axi_awvalid, port_cb.m_axi_wvalid,
                        port_cb.m_axi_bready})) begin
          fail($sformatf("cycle %0d: unknown handshake output", cycle));
        end
        if (port_cb.fld_valid && port_cb.fld_ready) begin
          in_flight.push_back(source.pop_front());
          fields_sent++;
        end
        if (patch_held && (port_cb.pat_valid !== 1'b1 || port_cb.pat_data !== held_patch)) begin
          fail($sformatf("cycle %0d: patch %h withdrawn or changed before it was taken", cycle, held_patch));
        end
        patch_held = port_cb.pat_valid && !port_cb.pat_ready;
        held_patch = port_cb.pat_data;
        if (port_cb.pat_valid && port_cb.pat_ready) take_patch(port_cb.pat_data);
        if (port_cb.m_axi_awvalid) begin
          if (port_cb.m_axi_awlen !== 8'd0 || port_cb.m_axi_awsize !== 3'd4 || port_cb.m_axi_awburst !== 2'd1 ||
              port_cb.m_axi_awid !== 4'd0) begin
            fail($sformatf("write address %h: len %0d size %0d burst %0d", port_cb.m_axi_awaddr,
                           port_cb.m_axi_awlen, port_cb.m_axi_awsize, port_cb.m_axi_awburst));
          end
          aw_queue.push_back(port_cb.m_axi_awaddr);
        end
        if (port_cb.m_axi_wvalid) begin
          if (port_cb.m_axi_wlast !== 1'b1) fail("write beat without WLAST");
          w_queue.push_back('{addr: '0, data: port_cb.m_axi_wdata, strb: port_cb.m_axi_wstrb});
        end
        while (aw_queue.size() > 0 && w_queue.size() > 0) take_write(aw_queue.pop_front(), w_queue.pop_front());
        if (m_axi_bvalid && port_cb.m_axi_bready) begin
          void'(response_due.pop_front());
          answered[response_handle.pop_front()] = 1'b1;
        end
      end

      @(negedge port_clk);
      fld_valid = ports_on && source.size() > 0;
      if (fld_valid) fld_data = {source[0].slot, 5'(source[0].len), masked(source[0].key, source[0].len)};
      // the DMA engine stalls one cycle in four
      pat_ready = ports_on && (cycle % 4 != 2);
      m_axi_awready = ports_on;
      m_axi_wready = ports_on;
      m_axi_bvalid = ports_on && response_due.size() > 0 && response_due[0] <= cycle;
      m_axi_bresp = 2'd0;
    end
  end

  // keys of one granule, keys_per_bank in each bank
  field_t keys [$];

  task automatic make_keys();
    int count [4] = '{default: 0};
    while (keys.size() < 4 * keys_per_bank) begin
      field_t key;
      int bank;
      key.len = 1 + $urandom_range(7);
      key.key = masked({$urandom, $urandom, $urandom, $urandom}, key.len);
      key.slot = '0;
      bank = bank_of(key.key, key.len);
      foreach (keys[i]) if (keys[i].len == key.len && keys[i].key == key.key) bank = -1;
      if (bank >= 0 && count[bank] < keys_per_bank) begin
        count[bank]++;
        keys.push_back(key);
      end
    end
  endtask

  logic [42:0] next_slot = 43'h155_0000_0000;

  task automatic offer(field_t key);
    key.slot = next_slot++;
    source.push_back(key);
  endtask

  task automatic drain(string what);
    for (int wait_cycles = 0; wait_cycles < 20000; wait_cycles++) begin
      if (source.size() == 0 && in_flight.size() == 0 && response_due.size() == 0) return;
      @(port_cb);
    end
    fail($sformatf("%s: %0d fields unsent, %0d patches and %0d responses outstanding", what, source.size(),
                   in_flight.size(), response_due.size()));
  endtask

  // every key new since the last clear, the first one twice back to back, then every key again
  task automatic traffic(string what, bit reverse);
    logic [31:0] opening [5];
    logic [31:0] closing [5];
    logic [11:0] counters [5] = '{REG_FIELDS, REG_HITS, REG_INSERTS, REG_NULLS, REG_BAD_LENGTH};
    logic [31:0] value;
    int sent;
    int expected [5];
    int errors_before = errors;
    handle_of.delete();
    key_at.delete();
    written.delete();
    answered.delete();
    new_keys = 0;
    repeats = 0;
    writes = 0;
    foreach (counters[i]) reg_read(counters[i], opening[i]);
    reg_write(REG_CTRL, CTRL_ENABLE);
    sent = fields_sent;
    for (int i = 0; i < keys.size(); i++) begin
      field_t key = keys[reverse ? keys.size() - 1 - i : i];
      offer(key);
      if (i == 0) offer(key);
    end
    foreach (keys[i]) offer(keys[(i * 5) % keys.size()]);
    drain(what);
    sent = fields_sent - sent;
    reg_write(REG_CTRL, 32'd0);
    status_wait(IDLE | CLEARING, IDLE, {what, ": idle"}, value);
    foreach (counters[i]) reg_read(counters[i], closing[i]);
    expected = '{sent, sent - keys.size(), keys.size(), 0, 0};
    foreach (counters[i]) begin
      if (closing[i] - opening[i] != 32'(expected[i])) begin
        fail($sformatf("%s: counter %h rose by %0d, expected %0d", what, counters[i], closing[i] - opening[i],
                       expected[i]));
      end
    end
    if (new_keys != keys.size() || repeats != sent - keys.size()) begin
      fail($sformatf("%s: %0d new keys and %0d repeats, expected %0d and %0d", what, new_keys, repeats,
                     keys.size(), sent - keys.size()));
    end
    for (int handle = 1; handle <= keys.size(); handle++) begin
      if (!key_at.exists(handle)) fail($sformatf("%s: handle %0d not given out", what, handle));
    end
    reg_read(REG_ALLOC_PTR, value);
    if (value != 32'(1 + keys.size())) fail($sformatf("%s: ALLOC_PTR %0d, expected %0d", what, value, 1 + keys.size()));
    if (errors == errors_before) begin
      $display("%s: %0d fields, %0d new keys with handles 1 to %0d, %0d hits, %0d writes, patches in field order",
               what, sent, new_keys, keys.size(), repeats, writes);
    end else begin
      $display("%s: %0d fields, %0d new keys, %0d repeats, %0d writes, %0d errors", what, sent, new_keys, repeats,
               writes, errors - errors_before);
    end
  endtask

  // the procedure of the integration notes, Memory BIST over APB
  task automatic bist_run(output logic [31:0] fail_bits, output logic [31:0] cycles);
    logic [31:0] status;
    bit busy_seen = 1'b0;
    bit started = 1'b0;
    reg_write(REG_CTRL, 32'd0);
    for (int attempt = 0; attempt < 3 && !started; attempt++) begin
      status_wait(IDLE | CLEARING, IDLE, "before BIST", status);
      reg_write(REG_CTRL, CTRL_BIST_START);
      reg_read(REG_STATUS, status);
      if (status & BIST_REFUSED) begin
        $display("BIST start refused, STATUS %h", status);
        reg_write(REG_STATUS, BIST_REFUSED);
      end else begin
        started = 1'b1;
      end
    end
    if (!started) fail("BIST start refused three times");
    busy_seen = (status & BIST_BUSY) != 0;
    for (int poll = 0; poll < 2000 && (status & (BIST_BUSY | BIST_DONE)) != BIST_DONE; poll++) begin
      reg_read(REG_STATUS, status);
      busy_seen |= (status & BIST_BUSY) != 0;
    end
    if ((status & (BIST_BUSY | BIST_DONE)) != BIST_DONE) fail($sformatf("BIST not done, STATUS %h", status));
    if (!busy_seen) fail("STATUS.BIST_BUSY never read as 1");
    reg_read(REG_BIST_FAIL, fail_bits);
    reg_read(REG_BIST_CYCLES, cycles);
    status_wait(CLEARING, 32'h0, "clear after BIST", status);
    if ((status & STATUS_BITS) != (IDLE | BIST_DONE)) begin
      fail($sformatf("STATUS %h after BIST, expected IDLE and BIST_DONE alone", status));
    end
  endtask

  initial begin : run
    string fault;
    int fail_bit;
    int expected_cycles;
    int latency_ps;
    logic [31:0] expected_fail;
    logic [31:0] fail_bits;
    logic [31:0] cycles;
    logic [31:0] value;
    logic [31:0] id_value;

    fault = "";
    // revision 1 unless the run names another
    id_value = 32'h4444_5501;
    fail_bit = -1;
    expected_cycles = -1;
    void'($value$plusargs("run=%s", run_name));
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("fail_bit=%d", fail_bit));
    void'($value$plusargs("bist_cycles=%d", expected_cycles));
    void'($value$plusargs("id=%h", id_value));
    if ($value$plusargs("port_latency_ps=%d", latency_ps)) port_latency = latency_ps / 1000.0;
    expected_fail = fail_bit >= 0 ? 32'h1 << fail_bit : 32'h0;
    if (fault != "" && fail_bit < 0) fail("a fault run needs the fail bit that it expects");
    void'($urandom(32'h0B15));
    make_keys();

    // both resets for 100 ns
    #100;
    @(negedge pclk) presetn = 1'b1;
    @(negedge clk) rst_n = 1'b1;
    repeat (4) @(port_cb);
    ports_on = 1'b1;
    repeat (8) @(negedge pclk);
    reg_read(REG_ID, value);
    if (value != id_value) fail($sformatf("ID %h, expected %h", value, id_value));
    status_wait(IDLE | CLEARING, IDLE, "clear after reset", value);
    reg_write(REG_ARENA_LO, 32'(arena_base[31:0]));

    if (fault == "") traffic("traffic before BIST", 1'b0);

    if (fault != "") begin
      $display("fault: %s, bit %0d (%s) of BIST_FAIL expected", fault, fail_bit, macro_name(fail_bit));
      inject(fault, 1'b1);
    end
    bist_run(fail_bits, cycles);
    if (fault != "") inject(fault, 1'b0);

    $display("BIST_FAIL %h (expected %h), BIST_CYCLES %0d (expected %s)", fail_bits, expected_fail, cycles,
             expected_cycles < 0 ? $sformatf("%0d to %0d", march_floor, bist_limit) : $sformatf("%0d", expected_cycles));
    if (fail_bits[31:22] !== 10'd0) fail($sformatf("BIST_FAIL %h sets bits above 21", fail_bits));
    for (int bit_index = 0; bit_index < 22; bit_index++) begin
      if (fail_bits[bit_index] !== expected_fail[bit_index]) begin
        fail($sformatf("BIST_FAIL bit %0d (%s) is %b, expected %b", bit_index, macro_name(bit_index),
                       fail_bits[bit_index], expected_fail[bit_index]));
      end
    end
    if (cycles > bist_limit || cycles < march_floor) fail($sformatf("BIST_CYCLES %0d", cycles));
    if (expected_cycles >= 0 && cycles != expected_cycles) begin
      fail($sformatf("BIST_CYCLES %0d, expected %0d", cycles, expected_cycles));
    end
    reg_read(REG_ALLOC_PTR, value);
    if (value != 32'd1) fail($sformatf("ALLOC_PTR %0d after BIST", value));

    if (fault == "") traffic("traffic after BIST", 1'b1);

    $display("FIGURE mbist_cycles %0d", cycles);
    $display("%s: %0d errors", run_name, errors);
    if (errors == 0) $display("BIST PASS");
    else $display("BIST FAIL");
    $finish;
  end

  initial begin : watchdog
    #200us;
    fail("time-out at 200 us");
    $display("BIST FAIL");
    $finish;
  end

endmodule

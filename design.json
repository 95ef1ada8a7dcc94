{
  "top": "ddu_top",
  "files": [
    "rtl/ddu_pkg.sv",
    "rtl/ddu_allocator.sv",
    "rtl/ddu_apb_slave.sv",
    "rtl/ddu_axi_engine.sv",
    "rtl/ddu_axi_node.sv",
    "rtl/ddu_bank.sv",
    "rtl/ddu_bank_entry.sv",
    "rtl/ddu_bank_fifo.sv",
    "rtl/ddu_bank_index_fifo.sv",
    "rtl/ddu_bank_results.sv",
    "rtl/ddu_bank_victim.sv",
    "rtl/ddu_bank_way_compare.sv",
    "rtl/ddu_bridge_clk.sv",
    "rtl/ddu_bridge_pclk.sv",
    "rtl/ddu_clock_gate.sv",
    "rtl/ddu_clock_mux.sv",
    "rtl/ddu_control.sv",
    "rtl/ddu_dispatch.sv",
    "rtl/ddu_hash.sv",
    "rtl/ddu_hash_csa.sv",
    "rtl/ddu_ingest.sv",
    "rtl/ddu_mbist.sv",
    "rtl/ddu_patch_queue.sv",
    "rtl/ddu_payload_pipe.sv",
    "rtl/ddu_reassembler.sv",
    "rtl/ddu_regs.sv",
    "rtl/ddu_reset_sync.sv",
    "rtl/ddu_rf_128x64.sv",
    "rtl/ddu_slot_fifo.sv",
    "rtl/ddu_sram_256x128.sv",
    "rtl/ddu_sram_64x256.sv",
    "rtl/ddu_sync_bit.sv",
    "rtl/ddu_top.sv",
    "rtl/ddu_top_mbist.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "spec": "doc/specification.rst",
  "model": "model/ddu_model.py",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": [
      "T. R. L. A. Goncalves, Multiplicacao de inteiros em hardware digital: implementacao em VHDL, Universidade NOVA de Lisboa, 2024, section 2.2.5"
    ]
  },
  "bench": {
    "top": "ddu_tb",
    "files": [
      "sim/macros/ddu_ram_fault_pkg.sv",
      "tb/ddu_tb_pkg.sv",
      "tb/ddu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=mbist",
      "+test=mbist_fault",
      "+test=forwarding +gap=3",
      "+test=one_bank",
      "+test=arena_full",
      "+test=axi",
      "+test=stalls +gap=2",
      "+test=registers",
      "+test=resets",
      "+test=crossings"
    ],
    "timescale": "1ns/1ps"
  },
  "macros": [
    "ddu_bank",
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "flow": {
    "config": "flow/ddu_top/settings.tcl",
    "sdc": [
      "constraints/ddu_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fields_per_kcycle",
    "claimed": null
  }
}

{
  "top": "es_port",
  "files": [
    "build/g1125/src/rtl/es_pkg.sv",
    "build/g1125/src/rtl/es_sync.sv",
    "build/g1125/src/rtl/es_clock_gate.sv",
    "build/g1125/src/rtl/es_sram_1r1w.sv",
    "build/g1125/src/rtl/es_slot_map.sv",
    "build/g1125/src/rtl/es_link_table.sv",
    "build/g1125/src/rtl/es_chan_state.sv",
    "build/g1125/src/rtl/es_wr_path.sv",
    "build/g1125/src/rtl/es_rd_path.sv",
    "build/g1125/src/rtl/es_resize.sv",
    "build/g1125/src/rtl/es_port_cfg.sv",
    "build/g1125/src/rtl/es_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "duvetyn_es_tb",
    "instance": "dut.u_port0",
    "files": [
      "build/g1125/src/rtl/es_reset_sync.sv",
      "build/g1125/src/rtl/es_pll.sv",
      "build/g1125/src/rtl/es_edge_port.sv",
      "build/g1125/src/rtl/es_free_list.sv",
      "build/g1125/src/rtl/es_switchover.sv",
      "build/g1125/src/rtl/es_core_regs.sv",
      "build/g1125/src/rtl/es_revision.sv",
      "build/g1125/src/rtl/es_apb_regs.sv",
      "build/g1125/src/rtl/es_apb_bridge.sv",
      "build/g1125/src/rtl/es_clkrst.sv",
      "build/g1125/src/rtl/duvetyn_es.sv",
      "build/g1125/src/model/es_ref_model.sv",
      "build/g1125/src/tb/duvetyn_es_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +apb_period_ns=4 +pll_cfg=5124",
      "+test=resize +pll_cfg=5124",
      "+test=switch +pll_cfg=5124",
      "+test=refuse +apb_period_ns=4 +pll_cfg=5124",
      "+test=core_reset +pll_cfg=5124",
      "+test=apb_reset +pll_cfg=5124",
      "+test=latency +pll_cfg=5124",
      "+test=registers +pll_cfg=5124"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/g1125/src/model/es_ref_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/es_port/config_1125.mk",
    "sdc": [
      "constraints/es_port_1125.sdc"
    ]
  },
  "goal": {
    "figure": "bench_words_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "duvetyn_es",
  "files": [
    "rtl/es_pkg.sv",
    "rtl/es_sync.sv",
    "rtl/es_reset_sync.sv",
    "rtl/es_clock_gate.sv",
    "rtl/es_sram_1r1w.sv",
    "rtl/es_slot_map.sv",
    "rtl/es_link_table.sv",
    "rtl/es_chan_state.sv",
    "rtl/es_wr_path.sv",
    "rtl/es_rd_path.sv",
    "rtl/es_resize.sv",
    "rtl/es_port_cfg.sv",
    "rtl/es_port.sv",
    "rtl/es_pll.sv",
    "rtl/es_edge_port.sv",
    "rtl/es_free_list.sv",
    "rtl/es_switchover.sv",
    "rtl/es_core_regs.sv",
    "rtl/es_apb_regs.sv",
    "rtl/es_apb_bridge.sv",
    "rtl/es_clkrst.sv",
    "rtl/duvetyn_es.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "duvetyn_es_tb",
    "files": [
      "model/es_ref_model.sv",
      "tb/duvetyn_es_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +apb_period_ns=4",
      "+test=resize",
      "+test=switch",
      "+test=refuse +apb_period_ns=4",
      "+test=core_reset",
      "+test=core_release",
      "+test=apb_reset",
      "+test=latency",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/es_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "es_pll",
    "es_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/duvetyn_es/config.mk",
    "sdc": [
      "constraints/duvetyn_es.sdc"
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
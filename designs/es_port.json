{
  "top": "es_port",
  "files": [
    "rtl/es_pkg.sv",
    "rtl/es_sync.sv",
    "rtl/es_clock_gate.sv",
    "rtl/es_sram_1r1w.sv",
    "rtl/es_slot_map.sv",
    "rtl/es_link_table.sv",
    "rtl/es_chan_state.sv",
    "rtl/es_wr_path.sv",
    "rtl/es_rd_path.sv",
    "rtl/es_resize.sv",
    "rtl/es_port_cfg.sv",
    "rtl/es_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "rtl/es_reset_sync.sv",
      "rtl/es_pll.sv",
      "rtl/es_edge_port.sv",
      "rtl/es_free_list.sv",
      "rtl/es_switchover.sv",
      "rtl/es_core_regs.sv",
      "rtl/es_apb_regs.sv",
      "rtl/es_apb_bridge.sv",
      "rtl/es_clkrst.sv",
      "rtl/duvetyn_es.sv",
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
      "+test=apb_reset",
      "+test=latency",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/es_ref_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/es_port/config.mk",
    "sdc": [
      "constraints/es_port.sdc"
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
rtl/es_pkg.sv
rtl/es_sync.sv
rtl/es_reset_sync.sv
rtl/es_clock_gate.sv
rtl/es_sram_1r1w.sv
rtl/es_slot_map.sv
rtl/es_link_table.sv
rtl/es_chan_state.sv
rtl/es_wr_path.sv
rtl/es_rd_path.sv
rtl/es_resize.sv
rtl/es_port_cfg.sv
rtl/es_port.sv
rtl/es_edge_port.sv
rtl/es_free_list.sv
rtl/es_switchover.sv
rtl/es_core_regs.sv
rtl/es_apb_regs.sv
rtl/es_apb_bridge.sv
rtl/es_clkrst.sv
rtl/duvetyn_es.sv
model/es_pll_control.sv
model/es_pll.sv
model/fakeregfile_128x64.sv
model/ICGx1_ASAP7_75t_R.sv
model/es_ref_model.sv
tb/duvetyn_es_tb.sv

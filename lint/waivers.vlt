// ======================================================================
// waivers.vlt: RTL lint waivers, each with its reason
// ======================================================================
`verilator_config

// The core reset clears each partition's reset register asynchronously
// and resets the top's core registers synchronously. Both are released
// by the core reset synchronizer on core_clk (specification, section 6.3).
lint_off -rule SYNCASYNCNET -file "*rtl/es_port.sv" -match "*duvetyn_es.u_port*.rst_n*"

# ======================================================================
# write_netlist.tcl: Verilog netlist of a saved layout database
# ======================================================================

# Taps carry no logic, so the netlist leaves them out
read_db $::env(LAYOUT_DB)
write_verilog -remove_cells {TAPCELL*} $::env(LAYOUT_OUT)

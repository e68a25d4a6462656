# ======================================================================
# write_final_netlist.tcl: netlist of a layout without physical cells
# ======================================================================

# Taps, fill and decaps have supply pins alone, so they carry no logic
# and are left out.
read_db $::env(LAYOUT_DB)

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(LAYOUT_OUT)

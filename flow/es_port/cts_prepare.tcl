# ======================================================================
# cts_prepare.tcl: clock wire model and memory clocks before the tree
# ======================================================================

# Clock wires are estimated as M5, which carries their long runs and
# has about a third of the resistance that the platform gives them.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------
# Memory clock pins off the tree
# ----------------------------------------------------------------------
# The tree builder would put the memories on a tree of their own and
# clock them far from their flops. Their clock pins wait here and join
# the register tree once it is built.
set block [ord::get_db_block]
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin_name {rclk wclk} {
    set iterm [$inst findITerm $pin_name]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 130 "[$inst getName]/$pin_name has no clock net"
    }
    lappend ::memory_clock_pins [list [$inst getName] $pin_name [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 131 "[llength $::memory_clock_pins] memory clock pins held back from the tree"

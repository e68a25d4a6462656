# ======================================================================
# cts_repair.tcl: edge_clk on the tree, then timing repair
# ======================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Constraints with the tree
# ----------------------------------------------------------------------
# Port budgets count from the tree's mean arrival once it is built, so
# the SDC is read again. The flow has dropped SDC_FILE by now.
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] port_budgets.tcl]

# The trunk and band tree stay as placed
set designed {}
foreach inst [$block getInsts] {
  if {[regexp {^clk_(trunk|root|node|tap)} [$inst getName]]} {
    lappend designed [$inst getName]
  }
}
set_dont_touch [get_cells $designed]
utl::info FLW 311 "[llength $designed] cells of the trunk and band tree kept"

# ----------------------------------------------------------------------
# edge_clk at the mean arrival of the edge registers
# ----------------------------------------------------------------------
# The tree builder clocks the buffer of edge_clk like a register, so the
# port comes one buffer late. The buffer's input may move up the tree,
# up to three levels, and the buffer may take another size. The pair
# that brings the port nearest the mean stays.
proc clock_arrival {pin} {
  get_property $pin arrival_max_rise
}

set edge_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[regexp {^u_edge\d+[./]} [get_full_name $pin]]} {
    lappend edge_pins $pin
  }
}
set total 0.0
foreach pin $edge_pins {
  set total [expr {$total + [clock_arrival $pin]}]
}
set target [expr {$total / [llength $edge_pins]}]

set port_net [[$block findBTerm edge_clk] getNet]
set driver   [[$port_net getFirstOutput] getInst]
set input    [$driver getFirstInput]
set output   [get_pins [$driver getName]/[[[$driver getFirstOutput] getMTerm] getName]]

set candidates [list [$input getNet]]
for {set level 1} {$level <= 3} {incr level} {
  set upper [[lindex $candidates end] getFirstOutput]
  if {$upper eq "NULL" || $upper eq ""} {
    break
  }
  lappend candidates [[[$upper getInst] getFirstInput] getNet]
}
set sizes {}
foreach name {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R} {
  lappend sizes [[ord::get_db] findMaster $name]
}

set best ""
foreach net $candidates {
  $input disconnect
  $input connect $net
  foreach master $sizes {
    $driver swapMaster $master
    estimate_parasitics -placement
    set miss [expr {abs([clock_arrival $output] - $target)}]
    if {$best eq "" || $miss < [lindex $best 2]} {
      set best [list $net $master $miss]
    }
  }
}
lassign $best net master
$input disconnect
$input connect $net
$driver swapMaster $master
set_dont_touch [get_cells [$driver getName]]
estimate_parasitics -placement
utl::info FLW 312 "edge_clk from [$net getName] through [$master getName] at\
  [format %.1f [clock_arrival $output]] ps, edge registers' mean [format %.1f $target] ps"

report_clock_skew -digits 1
report_clock_latency -digits 1 -include_internal_latency

# ----------------------------------------------------------------------
# Setup and hold at both corners, then legal places
# ----------------------------------------------------------------------
# Every edge input and output needs hold padding against the mean clock
# arrival, about 1,200 ends, more than the default cap of one buffer for
# five cells allows.
repair_timing_helper -max_buffer_percent 50
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

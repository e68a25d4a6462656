# ======================================================================
# report_timing.tcl: setup and hold of a saved layout at one corner
# ======================================================================

# Inputs from the environment: TIMING_LIBS, LAYOUT_DB, TIMING_SDC,
# TIMING_REPORT, and optionally TIMING_PARASITICS (placement, the
# default, global_routing, or a SPEF file) and TIMING_TREE (1 once the
# clock tree is built; before it the SDC's clock is ideal).
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)

set tree_built [expr {[info exists ::env(TIMING_TREE)] ? $::env(TIMING_TREE) : 0}]
set ::clock_tree_built $tree_built
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics
set parasitics [expr {[info exists ::env(TIMING_PARASITICS)] ? $::env(TIMING_PARASITICS) : "placement"}]
switch -- $parasitics {
  placement      { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  default        { read_spef $parasitics }
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

set report $::env(TIMING_REPORT)
report_worst_slack -max -digits 1                          > $report
report_worst_slack -min -digits 1                         >> $report
report_tns -digits 1                                      >> $report
if {$tree_built} {
  report_clock_latency -digits 1                          >> $report
  report_clock_skew -digits 1                             >> $report
}
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

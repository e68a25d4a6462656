# ======================================================================
# path_groups.tcl: the worst setup path of each named group of paths
# ======================================================================

# Inputs from the environment, as report_timing.tcl takes them:
# TIMING_LIBS, LAYOUT_DB, TIMING_SDC, TIMING_PARASITICS, TIMING_TREE,
# and GROUPS_FILE, GROUPS_REPORT. Each line of the groups file reads
# 'name | from | through | to', each field a Tcl expression that gives
# pins, ports or cells, or '-' for none. A group whose expressions find
# nothing, or that gives no path, is a failure.
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)

set tree_built [expr {[info exists ::env(TIMING_TREE)] ? $::env(TIMING_TREE) : 0}]
set ::clock_tree_built $tree_built
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set parasitics [expr {[info exists ::env(TIMING_PARASITICS)] ? $::env(TIMING_PARASITICS) : "placement"}]
switch -- $parasitics {
  placement      { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  default        { read_spef $parasitics }
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

set report $::env(GROUPS_REPORT)
set out [open $report w]
puts $out "# parasitics $parasitics tree $tree_built"
close $out

set failed 0
set groups [open $::env(GROUPS_FILE)]
while {[gets $groups line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set fields [lmap field [split $line |] {string trim $field}]
  if {[llength $fields] != 4} {
    puts "FAIL: groups line not understood: $line"
    set failed 1
    continue
  }
  lassign $fields name from through to
  set options {}
  foreach {flag expression} [list -from $from -through $through -to $to] {
    if {$expression eq "-"} {
      continue
    }
    set objects [eval $expression]
    if {[llength $objects] == 0} {
      puts "FAIL: group $name: $flag $expression finds nothing"
      set failed 1
      continue
    }
    lappend options $flag $objects
  }
  set out [open $report a]
  puts $out "GROUP $name"
  close $out
  report_checks -path_delay max {*}$options -group_path_count 1 -sort_by_slack -fields {input_pins fanout} -digits 1 >> $report
}
close $groups
exit $failed

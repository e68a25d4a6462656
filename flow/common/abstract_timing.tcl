# ======================================================================
# abstract_timing.tcl: port timing of a block or of its view
# ======================================================================

# Inputs from the environment: ABSTRACT_LIBS, ABSTRACT_SDC, ABSTRACT_CLOCK,
# ABSTRACT_OUT, and either ABSTRACT_DB with ABSTRACT_SPEF (the routed
# block) or ABSTRACT_VIEW with ABSTRACT_WRAPPER and ABSTRACT_TOP (the
# block's Liberty view inside a wrapper of the same ports).
proc fail {text} {
  puts "FAIL: $text"
  exit 1
}

proc need_file {name} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    fail "$name names no file"
  }
  return $::env($name)
}

foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------
if {[info exists ::env(ABSTRACT_VIEW)]} {
  set side view
  read_liberty [need_file ABSTRACT_VIEW]
  read_verilog [need_file ABSTRACT_WRAPPER]
  link_design $::env(ABSTRACT_TOP)
} else {
  set side layout
  read_db [need_file ABSTRACT_DB]
  read_spef [need_file ABSTRACT_SPEF]
}

# The SDC is the one that the view was written from, without
# set_driving_cell, and it counts the budgets from the tree's arrivals
set ::clock_tree_built 1
read_sdc [need_file ABSTRACT_SDC]
set_propagated_clock [all_clocks]

# The parent's tree supplies the source latency, as in the view
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------
# Port times
# ----------------------------------------------------------------------
# One line of report_arrival or report_required reads
# "(clock ^) r early:late f early:late", with --- where no path gives a
# time. Only the rising edge of the block's clock counts.
set clock $::env(ABSTRACT_CLOCK)
proc port_times {command port} {
  global clock
  with_output_to_variable text { $command -digits 3 $port }
  set times {- - - -}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> name edge rise_early rise_late fall_early fall_late]} {
      fail "$command [get_full_name $port] printed a line not understood: $line"
    }
    if {$name ne $clock || $edge ne "^"} {
      continue
    }
    set times [lmap value [list $rise_early $rise_late $fall_early $fall_late] {
      expr {[string is double -strict $value] ? $value : "-"}
    }]
  }
  return $times
}

set clock_ports [get_ports -quiet [get_property [get_clocks $clock] sources]]
if {[llength $clock_ports] == 0} {
  fail "clock $clock has no port"
}

set clock_names [lmap one $clock_ports { get_full_name $one }]
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name ni $clock_names} {
    dict set ports $name $port
  }
}

set table [open $::env(ABSTRACT_OUT) w]
puts $table "# $side timing of $clock, ps: rise early, rise late, fall early, fall late"
foreach name [lsort [dict keys $ports]] {
  set port [dict get $ports $name]
  switch -- [get_property $port direction] {
    input   { set kind required; set times [port_times report_required $port] }
    output  { set kind arrival;  set times [port_times report_arrival $port] }
    default { fail "port $name is neither input nor output" }
  }
  puts $table [format "%-9s %-22s %s" $kind $name [join $times " "]]
}
close $table
puts "abstract_timing: $side, [dict size $ports] ports besides the clock"

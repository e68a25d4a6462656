# ======================================================================
# port_budgets.tcl: partition port budgets for the top's repairs
# ======================================================================

# The partition's view gives its real boundary arcs, which come well
# inside its port budgets, so repair saw slack on the long control wires
# and left the top's side over the budget that is handed off. Each signal
# pin of every partition therefore also gets its late budget, and the
# later of that and the view's arc binds. Only the flow reads this file:
# sign-off and flat timing time the real views.

# ----------------------------------------------------------------------
# Budgets from the partition's constraints
# ----------------------------------------------------------------------
# The SDC is read in a scratch interpreter in the mode func, in which
# its commands only record their arguments. Pins under case analysis
# there (scan_en, test_mode) are untimed at sign-off and keep their arcs.
proc budget_calls {sdc} {
  set reader [interp create]
  $reader eval {
    set MODE func
    set calls {}
    proc record {command args} {
      lappend ::calls [list $command $args]
      return ""
    }
    foreach command {create_clock set_clock_uncertainty set_case_analysis set_input_delay set_output_delay} {
      interp alias {} $command {} record $command
    }
    proc get_ports {args} { lindex $args end }
    proc at_mean_arrival {clock} { list -clock $clock }
    proc source {args} { return "" }
    proc unknown {args} { return "" }
  }
  $reader eval [list set sdc_file $sdc]
  $reader eval {
    set handle [open $sdc_file]
    set text [read $handle]
    close $handle
    eval $text
  }
  set calls [$reader eval { set calls }]
  interp delete $reader
  return $calls
}

# Options of one recorded command: a dict of the flags and values that
# it was given, with the objects last under "objects"
proc budget_options {words} {
  set options [dict create]
  set rest {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    switch -- $word {
      -name - -clock - -reference_pin - -period {
        incr index
        dict set options $word [lindex $words $index]
      }
      -max - -min - -setup - -hold {
        dict set options $word 1
      }
      default {
        lappend rest $word
      }
    }
  }
  dict set options value   [lindex $rest 0]
  dict set options objects [concat {*}[lrange $rest 1 end]]
  return $options
}

set budget_clock        ""
set budget_clock_pin    ""
set budget_setup_margin 0.0
set budget_held         {}
set budgets             {}
foreach call [budget_calls $::env(PORT_BUDGET_SDC)] {
  lassign $call command words
  set options [budget_options $words]
  switch -- $command {
    create_clock {
      set budget_clock     [dict get $options -name]
      set budget_clock_pin [dict get $options value]
    }
    set_clock_uncertainty {
      if {[dict exists $options -setup]} {
        set budget_setup_margin [dict get $options value]
      }
    }
    set_case_analysis {
      lappend budget_held {*}[dict get $options objects]
    }
    set_input_delay - set_output_delay {
      if {[dict exists $options -max]} {
        lappend budgets [list $command [dict get $options value] [dict get $options objects]]
      }
    }
  }
}
if {$budget_clock eq "" || [llength $budgets] == 0} {
  utl::error FLW 401 "no clock or no late budget read from $::env(PORT_BUDGET_SDC)"
}

# ----------------------------------------------------------------------
# Clock insertion inside the partition
# ----------------------------------------------------------------------
# Budgets count from the mean clock arrival at the partition's
# registers, which lies midway between the view's least and greatest
# clock tree path at its clock pin (within 1 ps in flat timing). The
# tables are read at their first row, a transition of 0 ps, which is
# 2 ps short at the 10 ps that the top's taps give.
proc tree_insertion {view pin} {
  set handle [open $view]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    set start [string first "pin($pin)" $text]
  }
  if {$start < 0} {
    utl::error FLW 402 "no pin $pin in $view"
  }
  set paths {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind;" $text $start]
    if {$at < 0 || ![regexp -start $at {cell_rise\([^)]*\)\s*\{\s*values\("([-0-9.eE]+)} $text -> value]} {
      utl::error FLW 403 "no $kind at pin $pin in $view"
    }
    lappend paths $value
  }
  expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}
}

# ----------------------------------------------------------------------
# Budgets on every partition
# ----------------------------------------------------------------------
# An output of the partition may change up to the late budget before the
# next edge at its reference, and an input must settle by its late budget
# after the reference. The reference is the partition's clock pin plus
# the insertion inside, which is 0 while the clock is ideal. The pin's
# late arrival launches and its early arrival captures, so each delay
# also takes back half of the pin's own spread between them.
set budget_propagated [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
set budget_insertion  0.0
if {$budget_propagated} {
  set budget_insertion [tree_insertion $::env(PORT_BUDGET_VIEW) $budget_clock_pin]
}
set budget_period [get_property [get_clocks $budget_clock] period]
set budget_margin [expr {[info exists ::env(PORT_BUDGET_MARGIN)] ? $::env(PORT_BUDGET_MARGIN) : 0.0}]

# Half the spread between late and early arrival of a clock at a pin, in
# the slow scene
proc half_spread {pin clock} {
  set scene [lindex [sta::scenes] 0]
  foreach candidate [sta::scenes] {
    if {[$candidate name] eq "slow"} {
      set scene $candidate
    }
  }
  with_output_to_variable text { report_arrival -scene [$scene name] -digits 3 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    utl::error FLW 404 "no arrival of $clock at [get_full_name $pin]"
  }
  expr {($late - $early) / 2.0}
}

set partitions [get_cells -filter "ref_name == es_port" *]
if {[llength $partitions] == 0} {
  utl::error FLW 405 "no partition to give budgets to"
}
set budget_pins 0
foreach partition $partitions {
  set name      [get_full_name $partition]
  set reference [get_pins $name/$budget_clock_pin]
  set spread    0.0
  if {$budget_propagated} {
    set spread [half_spread $reference $budget_clock]
  }
  foreach budget $budgets {
    lassign $budget command value patterns
    set pins {}
    foreach pattern $patterns {
      if {$pattern in $budget_held} {
        continue
      }
      set found [get_pins -quiet $name/$pattern]
      if {[llength $found] == 0} {
        utl::error FLW 406 "$name has no pin $pattern, which the partition's constraints name"
      }
      lappend pins {*}$found
    }
    if {[llength $pins] == 0} {
      continue
    }
    set outside [expr {$budget_period - $budget_setup_margin - $value + $budget_margin}]
    if {$command eq "set_output_delay"} {
      set_input_delay -clock $budget_clock -reference_pin $reference -max \
        [expr {$budget_insertion + $outside - $spread}] $pins
    } else {
      set_output_delay -clock $budget_clock -reference_pin $reference -max \
        [expr {$outside - $budget_insertion - $spread}] $pins
    }
    incr budget_pins [llength $pins]
  }
}
utl::info FLW 407 "late budgets on $budget_pins pins of [llength $partitions] partitions,\
  insertion [format %.1f $budget_insertion] ps, margin [format %.1f $budget_margin] ps"

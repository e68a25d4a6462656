# ======================================================================
# partition_budgets.tcl: port budgets read from the partition's SDC
# ======================================================================

# The SDC runs in a scratch interpreter in one mode, where the delay
# commands only record their arguments and get_ports returns its
# patterns. A port keeps the last budget that the SDC gives it, as
# set_input_delay without -add_delay does.
proc partition_budget_calls {sdc mode} {
  if {![file readable $sdc]} {
    error "partition SDC $sdc cannot be read"
  }
  set reader [interp create]
  $reader eval {
    set calls {}
    proc record {command args} {
      lappend ::calls [list $command $args]
      return ""
    }
    foreach command {set_input_delay set_output_delay} {
      interp alias {} $command {} record $command
    }
    proc get_ports {args} { lindex $args end }
    proc at_mean_arrival {clock} { list -clock $clock }
    proc source {args} { return "" }
    proc unknown {args} { return "" }
  }
  $reader eval [list set MODE $mode]
  $reader eval [list set sdc_file $sdc]
  set failed [catch {
    $reader eval {
      set handle [open $sdc_file]
      set text [read $handle]
      close $handle
      eval $text
    }
  } message]
  set calls [$reader eval { set calls }]
  interp delete $reader
  if {$failed} {
    error "partition SDC $sdc in mode $mode: $message"
  }
  return $calls
}

# Budget of each port pattern: a dict from "input max", "input min",
# "output max" and "output min" to dicts of pattern and ps
proc partition_budgets {sdc mode} {
  set budgets [dict create]
  foreach call [partition_budget_calls $sdc $mode] {
    lassign $call command words
    set side    ""
    set value   ""
    set objects {}
    for {set index 0} {$index < [llength $words]} {incr index} {
      set word [lindex $words $index]
      switch -- $word {
        -max - -min {
          set side [string range $word 1 end]
        }
        -clock - -reference_pin {
          incr index
        }
        -add_delay - -rise - -fall - -network_latency_included - -source_latency_included {
          error "$command $words: $word is not read"
        }
        default {
          if {$value eq ""} {
            set value $word
          } else {
            lappend objects {*}$word
          }
        }
      }
    }
    if {$side eq "" || ![string is double -strict $value] || [llength $objects] == 0} {
      error "$command $words: no -max or -min, budget and ports"
    }
    set direction [dict get {set_input_delay input set_output_delay output} $command]
    foreach pattern $objects {
      dict set budgets "$direction $side" $pattern $value
    }
  }
  return $budgets
}

# One group's budget on one side: every pattern of the group must have a
# budget, and all of them the same
proc group_budget {budgets direction side group patterns} {
  set key "$direction $side"
  set values {}
  foreach pattern $patterns {
    if {![dict exists $budgets $key] || ![dict exists [dict get $budgets $key] $pattern]} {
      error "group $group: the partition SDC gives $pattern no $side $direction budget"
    }
    dict set values $pattern [dict get $budgets $key $pattern]
  }
  set distinct [lsort -unique -real [dict values $values]]
  if {[llength $distinct] != 1} {
    error "group $group: $side budgets disagree ([join [lmap {pattern value} $values { list $pattern $value }] {, }])"
  }
  return [lindex $distinct 0]
}

# Port groups of the boundary report: direction and port patterns
set partition_port_groups {
  edge_inputs     in  {ing_valid ing_slot* ing_data* gnt_valid gnt_slot* mf_start}
  edge_outputs    out {egr_valid egr_data*}
  control_inputs  in  {rst_n map_arm cfg_req cfg_write cfg_addr* cfg_wdata* seg_empty seg_gnt seg_gnt_id*}
  control_outputs out {map_ready irq cfg_ack cfg_err cfg_rdata* seg_req seg_ret seg_ret_id*}
  scan_inputs     in  {scan_in*}
  test_controls   in  {scan_en test_mode}
  scan_outputs    out {scan_out*}
}

# Late and early budget of every group, in the order of the groups
proc partition_group_budgets {sdc mode} {
  set budgets [partition_budgets $sdc $mode]
  set result {}
  foreach {group direction patterns} $::partition_port_groups {
    set full [dict get {in input out output} $direction]
    lappend result $group $direction $patterns \
      [list [group_budget $budgets $full max $group $patterns] [group_budget $budgets $full min $group $patterns]]
  }
  return $result
}

# Standalone: tclsh partition_budgets.tcl SDC MODE prints the groups
if {[info exists argv0] && [file tail $argv0] eq [file tail [info script]]} {
  if {[llength $argv] != 2} {
    puts stderr "usage: tclsh partition_budgets.tcl SDC MODE"
    exit 2
  }
  if {[catch {partition_group_budgets {*}$argv} groups]} {
    puts "FAIL: $groups"
    exit 1
  }
  foreach {group direction patterns budget} $groups {
    puts [format "%-16s %-3s late %g early %g" $group $direction {*}$budget]
  }
}

# ======================================================================
# flat_timing.tcl: timing across both levels from their netlists
# ======================================================================

proc fail {text} {
  puts "FAIL: $text"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

proc need_file {path what} {
  if {![file isfile $path]} {
    fail "no $what: $path"
  }
  return $path
}

if {[info commands set_thread_count] ne ""} {
  set_thread_count [setting FLAT_THREADS 1]
}

# ----------------------------------------------------------------------
# Estimated parasitics of one level, for a trial before extraction
# ----------------------------------------------------------------------
# A level without SPEF gets one from the placement in its DEF, and every
# figure that rests on it is labelled estimated.
if {[info exists ::env(FLAT_ESTIMATE_DEF)]} {
  foreach lef [setting FLAT_ESTIMATE_LEFS] {
    read_lef [need_file $lef LEF]
  }
  foreach lib [setting FLAT_LIBS] {
    read_liberty [need_file $lib Liberty]
  }
  read_def [need_file [setting FLAT_ESTIMATE_DEF] DEF]
  source [need_file [file join [setting PLATFORM_DIR] setRC.tcl] "wire settings"]
  estimate_parasitics -placement -spef_file [setting FLAT_ESTIMATE_SPEF]
  puts "flat_timing: estimated parasitics of [file tail $::env(FLAT_ESTIMATE_DEF)] in $::env(FLAT_ESTIMATE_SPEF)"
  exit 0
}

# ----------------------------------------------------------------------
# Design: both netlists, linked at the top
# ----------------------------------------------------------------------
set mode       [setting FLAT_MODE]
set corner     [setting FLAT_CORNER]
set parasitics [setting FLAT_PARASITICS extracted]
set port_cell  [setting FLAT_PORT_CELL es_port]

foreach lib [setting FLAT_LIBS] {
  read_liberty [need_file $lib Liberty]
}
read_verilog [need_file [setting FLAT_TOP_NETLIST] "top netlist"]
read_verilog [need_file [setting FLAT_PORT_NETLIST] "partition netlist"]
link_design [setting FLAT_TOP]

set ports [get_cells -filter "ref_name == $port_cell" *]
if {[llength $ports] == 0} {
  fail "the top holds no instance of $port_cell"
}
set port_names [lsort [lmap port $ports { get_full_name $port }]]

# ----------------------------------------------------------------------
# Parasitics: the top's, then the partition's at each of its instances
# ----------------------------------------------------------------------
read_spef [need_file [setting FLAT_TOP_SPEF] "top SPEF (extract it, or run a trial with estimates)"]
set port_spef [need_file [setting FLAT_PORT_SPEF] "partition SPEF (extract it, or run a trial with estimates)"]
foreach name $port_names {
  read_spef -path $name $port_spef
}

# A driver without parasitics is allowed only where its net has no load,
# as at the unused read bits of the context memories, or where it is a
# tie cell, whose constant the estimator leaves out
set unannotated 0
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    fail "report_parasitic_annotation names $name, which is no pin"
  }
  if {[string match TIE* [get_property [$pin instance] ref_name]]} {
    continue
  }
  set net [$pin net]
  if {$net ne "NULL" && $net ne ""} {
    if {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      incr unannotated
    }
  }
}

# ----------------------------------------------------------------------
# Constraints of the top in the chosen mode
# ----------------------------------------------------------------------
# The clock is propagated, so the SDC's port budgets count from the mean
# arrival of the registers in this very layout.
set ::env(MODE) $mode
set ::clock_tree_built 1
read_sdc [need_file [setting FLAT_SDC] SDC]
set_propagated_clock [all_clocks]

# The memory's timing view is typical only, so each level's sign-off
# derates it by a further 10%; flat timing keeps that derate inside the
# partitions too.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------
set setup_wns [worst_slack -max]
set hold_wns  [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns  [total_negative_slack -min]

# ----------------------------------------------------------------------
# Clock arrival at every flop and memory of core_clk
# ----------------------------------------------------------------------
# The late rising arrival at one corner, less that at the PLL output.
# Using one arrival kind keeps the early and late derates out of the
# skew; report_clock_skew below gives the path-based figure with them.
# A sink that another clock reaches as well would need its arrivals
# taken apart by clock, so it stops the run.
proc core_arrival {pin} {
  set clocks [lmap clock [get_property $pin clocks] { get_full_name $clock }]
  if {$clocks ne "core_clk"} {
    fail "[get_full_name $pin] is reached by [join $clocks {, }], not by core_clk alone"
  }
  return [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

lassign [core_arrival [get_pins u_pll/clk_out]] source_early source

# Memories are found by their cell; the register query gives only the
# read clock of each, so both clock pins are taken from the memory.
set memory_cells [setting FLAT_MEMORY_CELLS fakeregfile_*]
set sinks {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  if {![string match $memory_cells [get_property [$pin instance] ref_name]]} {
    lappend sinks flop $pin
  }
}
foreach memory [get_cells -hierarchical -filter "ref_name =~ $memory_cells" *] {
  foreach pin [get_pins -of_objects $memory -filter "direction == input"] {
    if {[sta::is_clock $pin] && "core_clk" in [lmap clock [get_property $pin clocks] { get_full_name $clock }]} {
      lappend sinks memory $pin
    }
  }
}

set latencies      [open [setting FLAT_LATENCIES] w]
set counts         [dict create flop 0 memory 0]
set port_midpoints {}
set earliest       {}
set edge_sum       0.0
set edge_count     0
set figures        {}
foreach {kind pin} $sinks {
  set name    [get_full_name $pin]
  lassign [core_arrival $pin] early late
  set latency [expr {$late - $source}]
  if {$earliest eq "" || $early - $source_early < $earliest} {
    set earliest [expr {$early - $source_early}]
  }
  dict incr counts $kind
  puts $latencies [format "%-6s %8.1f %s" $kind $latency $name]
  set level top
  foreach port $port_names {
    if {[string match $port/* $name]} {
      set level partition
      if {$kind eq "flop"} {
        dict lappend port_midpoints $port [expr {($early + $late) / 2.0}]
      }
    }
  }
  foreach group [list all $level $kind] {
    if {![dict exists $figures $group]} {
      dict set figures $group [list $latency $name $latency $name]
    }
    lassign [dict get $figures $group] low low_pin high high_pin
    if {$latency < $low} {
      set low $latency
      set low_pin $name
    }
    if {$latency > $high} {
      set high $latency
      set high_pin $name
    }
    dict set figures $group [list $low $low_pin $high $high_pin]
  }
  if {[string match [setting FLAT_EDGE_REGISTERS u_edge*] $name]} {
    set edge_sum [expr {$edge_sum + $latency}]
    incr edge_count
  }
}
close $latencies
if {![dict exists $figures all]} {
  fail "core_clk reaches no flop or memory"
}
if {$edge_count == 0} {
  fail "no edge register matches [setting FLAT_EDGE_REGISTERS u_edge*]"
}

set edge_mean [expr {$edge_sum / $edge_count}]
set edge_clk  [expr {[get_property [sta::find_pin edge_clk] arrival_max_rise] - $source}]

# ----------------------------------------------------------------------
# Partition port budgets seen across the boundary
# ----------------------------------------------------------------------
# The groups and their late and early budgets in this mode come from the
# partition's own SDC, the file that its layout and sign-off take them
# from. A group whose ports the SDC gives different budgets stops the run.
source [file join [file dirname [info script]] partition_budgets.tcl]
if {[catch {partition_group_budgets [need_file [setting FLAT_PORT_SDC] "partition SDC"] $mode} port_groups]} {
  fail "port budgets: $port_groups"
}

# The SDC's clock uncertainty, which the required times at registers
# carry and which each side of the boundary counts once
set setup_uncertainty 30.0
set hold_uncertainty  8.0
set core_period [get_property [get_clocks core_clk] period]

# Times of core_clk's rising-edge paths at a pin, over both transitions,
# from report_arrival or report_required: the least and the greatest
# early time, and the least and the greatest late time, each where some
# path gives it
proc core_times {command pin} {
  with_output_to_variable text { $command -digits 3 $pin }
  set early {}
  set late  {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge rise_early rise_late fall_early fall_late]} {
      fail "$command [get_full_name $pin] printed a line not understood: $line"
    }
    if {$clock ne "core_clk" || $edge ne "^"} {
      continue
    }
    foreach value [list $rise_early $fall_early] {
      if {[string is double -strict $value]} {
        lappend early $value
      }
    }
    foreach value [list $rise_late $fall_late] {
      if {[string is double -strict $value]} {
        lappend late $value
      }
    }
  }
  set times {}
  if {[llength $early] > 0} {
    dict set times early_least    [tcl::mathfunc::min {*}$early]
    dict set times early_greatest [tcl::mathfunc::max {*}$early]
  }
  if {[llength $late] > 0} {
    dict set times late_least     [tcl::mathfunc::min {*}$late]
    dict set times late_greatest  [tcl::mathfunc::max {*}$late]
  }
  return $times
}

# One figure from one of a pin's times: offset + sign * time, or empty
# where the pin has no such time
proc from_time {times key offset sign} {
  if {![dict exists $times $key]} {
    return ""
  }
  return [expr {$offset + $sign * [dict get $times $key]}]
}

# Keeps the worst value of one figure, with its pin
proc keep_worst {figures_name figure value pin sense} {
  upvar $figures_name figures
  if {![dict exists $figures $figure]} {
    dict set figures $figure [list $value $pin]
    return
  }
  set kept [lindex [dict get $figures $figure] 0]
  if {($sense eq "max" && $value > $kept) || ($sense eq "min" && $value < $kept)} {
    dict set figures $figure [list $value $pin]
  }
}

# Reference of each instance: the mean clock arrival at its registers,
# midway between early and late, as at_mean_arrival takes it
set references {}
foreach port $port_names {
  if {![dict exists $port_midpoints $port]} {
    fail "core_clk reaches no register of $port"
  }
  set midpoints [dict get $port_midpoints $port]
  dict set references $port [expr {[tcl::mathop::+ {*}$midpoints] / [llength $midpoints]}]
}

# Four figures of every group of every instance, in ps from the
# reference. On the late side, outside is the time that the top takes
# and room the largest budget that the partition's own paths leave. On
# the early side, outside is the time that the top takes at least and
# need the smallest budget that the partition's hold paths allow. An
# input is read at the partition's first cells and an output at its
# driver, so the short wire inside the pin counts as outside.
set figure_senses {late_outside max late_room min early_outside min early_need max}
set boundary      {}
set group_worst   {}
foreach port $port_names {
  set reference [dict get $references $port]
  set grouped   {}
  foreach {group direction patterns budget} $port_groups {
    set pins {}
    foreach pattern $patterns {
      set found [get_pins -quiet $port/$pattern]
      if {[llength $found] == 0} {
        fail "$port has no pin $pattern of group $group"
      }
      lappend pins {*}$found
    }
    set port_figures {}
    set timed        0
    foreach pin $pins {
      set name [get_full_name $pin]
      if {[dict exists $grouped $name]} {
        fail "$name is in groups [dict get $grouped $name] and $group"
      }
      dict set grouped $name $group
      set pin_timed 0
      foreach leaf [get_pins -of_objects [[$pin term] net]] {
        if {[get_property $leaf direction] ne [dict get {in input out output} $direction]} {
          continue
        }
        set arrival  [core_times report_arrival $leaf]
        set required [core_times report_required $leaf]
        if {$direction eq "in"} {
          set values [list \
            late_outside  [from_time $arrival  late_greatest  [expr {-$reference}] 1] \
            late_room     [from_time $required late_least     [expr {-$reference}] 1] \
            early_outside [from_time $arrival  early_least    [expr {-$reference}] 1] \
            early_need    [from_time $required early_greatest [expr {-$reference}] 1]]
        } else {
          set late_base  [expr {$core_period + $reference - $setup_uncertainty}]
          set early_base [expr {$reference + $hold_uncertainty}]
          set values [list \
            late_outside  [from_time $required late_least     $late_base  -1] \
            late_room     [from_time $arrival  late_greatest  $late_base  -1] \
            early_outside [from_time $required early_greatest $early_base -1] \
            early_need    [from_time $arrival  early_least    $early_base -1]]
        }
        foreach {figure value} $values {
          if {$value ne ""} {
            keep_worst port_figures $figure $value $name [dict get $figure_senses $figure]
            set pin_timed 1
          }
        }
      }
      incr timed $pin_timed
    }
    dict set boundary $port $group [list [llength $pins] $timed $port_figures]

    set merged [expr {[dict exists $group_worst $group] ? [dict get $group_worst $group] : {}}]
    dict for {figure kept} $port_figures {
      keep_worst merged $figure {*}$kept [dict get $figure_senses $figure]
    }
    dict set group_worst $group $merged
  }
  foreach pin [get_pins -of_objects [get_cells $port]] {
    set name [get_full_name $pin]
    if {![dict exists $grouped $name] && $name ne "$port/clk"} {
      fail "$name is in no group of the port budgets"
    }
  }
}

# One group's figures against its budget, in words
proc budget_text {figures budget} {
  lassign $budget late_budget early_budget
  set text {}
  foreach {side limit inside_figure word} [list late $late_budget late_room room early $early_budget early_need need] {
    if {![dict exists $figures ${side}_outside]} {
      lappend text "$side untimed"
      continue
    }
    lassign [dict get $figures ${side}_outside] outside outside_pin
    set margin  [expr {$side eq "late" ? $limit - $outside : $outside - $limit}]
    set verdict [expr {$margin >= 0 ? "holds by" : "fails by"}]
    lappend text [format "%s %.1f of %g %s %.1f (%s)" $side $outside $limit $verdict [expr {abs($margin)}] $outside_pin]
    if {[dict exists $figures $inside_figure]} {
      lassign [dict get $figures $inside_figure] inside inside_pin
      lappend text [format "%s %.1f (%s)" $word $inside $inside_pin]
    } else {
      lappend text "$word untimed"
    }
  }
  return [join $text " "]
}

# ----------------------------------------------------------------------
# The top chain's step from core_clk to apb_clk, in shift
# ----------------------------------------------------------------------
# The top's chain runs through its core_clk flops first and its apb_clk
# flops last, so exactly one apb_clk scan flop takes its scan input from
# a core_clk flop. In shift both clocks come from the tester, and this
# step is timed for setup and hold like any path between them. A figure
# is "untimed" where the constraints leave no path of that kind, which
# check_targets.py fails.
proc path_slack {from to delay} {
  set paths [find_timing_paths -from $from -to $to -path_delay $delay]
  if {[llength $paths] == 0} {
    return untimed
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set chain_step {}
if {$mode eq "shift"} {
  set core_flops [dict create]
  foreach cell [all_registers -rise_clock core_clk -edge_triggered -cells] {
    dict set core_flops [get_full_name $cell] 1
  }
  set steps {}
  foreach cell [all_registers -rise_clock apb_clk -edge_triggered -cells] {
    set si [sta::find_pin [get_full_name $cell]/SI]
    if {$si eq "NULL" || $si eq ""} {
      continue
    }
    foreach start [get_fanin -to $si -flat -only_cells -startpoints_only] {
      if {[dict exists $core_flops [get_full_name $start]]} {
        lappend steps [list [get_full_name $start] [get_full_name $cell]]
      }
    }
  }
  if {[llength $steps] != 1} {
    fail "[llength $steps] scan steps from a core_clk flop to an apb_clk flop's SI, one expected: $steps"
  }
  lassign [lindex $steps 0] step_from step_to
  set step_launch [get_cells $step_from]
  set step_si     [get_pins $step_to/SI]
  set chain_step [list [path_slack $step_launch $step_si max] [path_slack $step_launch $step_si min] \
                  $step_from $step_to]
}

# ----------------------------------------------------------------------
# Summary, one figure a line
# ----------------------------------------------------------------------
set summary [open [setting FLAT_SUMMARY] w]
puts $summary "flat_timing mode $mode corner $corner parasitics $parasitics"
puts $summary [format "partitions            %d %s" [llength $port_names] [join $port_names ,]]
puts $summary [format "setup_wns_ps          %.1f" $setup_wns]
puts $summary [format "setup_tns_ps          %.1f" $setup_tns]
puts $summary [format "hold_wns_ps           %.1f" $hold_wns]
puts $summary [format "hold_tns_ps           %.1f" $hold_tns]
puts $summary [format "unannotated_nets      %d" $unannotated]
puts $summary [format "sinks                 %d flops %d memory_pins" [dict get $counts flop] [dict get $counts memory]]
dict for {group values} $figures {
  lassign $values low low_pin high high_pin
  puts $summary [format "latency_%-14s %.1f %.1f %s %s" $group $low $high $low_pin $high_pin]
}
lassign [dict get $figures all] low low_pin high high_pin
puts $summary [format "insertion_max_ps      %.1f" $high]
puts $summary [format "skew_ps               %.1f" [expr {$high - $low}]]
puts $summary [format "ocv_spread_ps         %.1f" [expr {$high - $earliest}]]
puts $summary [format "edge_register_mean_ps %.1f %d" $edge_mean $edge_count]
puts $summary [format "edge_clk_ps           %.1f" $edge_clk]
puts $summary [format "edge_clk_offset_ps    %.1f" [expr {$edge_clk - $edge_mean}]]
foreach {group direction patterns budget} $port_groups {
  set worst [expr {[dict exists $group_worst $group] ? [dict get $group_worst $group] : {}}]
  puts $summary [format "boundary_%-16s %s" $group [budget_text $worst $budget]]
}
if {$chain_step ne ""} {
  puts $summary [format "chain_step            setup %s hold %s %s %s" {*}$chain_step]
}
close $summary

# ----------------------------------------------------------------------
# Paths and the tree, for reading
# ----------------------------------------------------------------------
set report [setting FLAT_REPORT]
set handle [open $report w]
puts $handle "Port budgets of every instance, in ps from its mean clock arrival\n"
dict for {port groups} $boundary {
  puts $handle [format "%-8s reference %.1f" $port [dict get $references $port]]
  foreach {group direction patterns budget} $port_groups {
    lassign [dict get $groups $group] pins timed port_figures
    puts $handle [format "%-8s %-16s %3d of %3d pins timed  %s" $port $group $timed $pins [budget_text $port_figures $budget]]
  }
}
puts $handle ""
with_output_to_variable text {
  report_clock_latency -digits 1
  report_clock_skew -digits 1
  report_checks -path_delay max -group_path_count 10 -digits 1
  report_checks -path_delay min -group_path_count 10 -digits 1
}
puts $handle $text
if {$chain_step ne ""} {
  puts $handle "The top chain's step from core_clk to apb_clk: $step_from to $step_to/SI\n"
  foreach delay {max min} {
    if {[llength [find_timing_paths -from $step_launch -to $step_si -path_delay $delay]] == 0} {
      puts $handle "report_checks -path_delay $delay: no constrained path (untimed)\n"
      continue
    }
    with_output_to_variable text {
      report_checks -from $step_launch -to $step_si -path_delay $delay -format full_clock_expanded -digits 1
    }
    puts $handle $text
  }
  puts $handle "Paths between core_clk and apb_clk, both ways\n"
  with_output_to_variable text {
    foreach {from to} {core_clk apb_clk apb_clk core_clk} {
      foreach delay {max min} {
        report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay -group_path_count 3 -digits 1
      }
    }
  }
  puts $handle $text
}
close $handle
set message "mode $mode, corner $corner, $parasitics parasitics: setup [format %.1f $setup_wns] ps, hold\
[format %.1f $hold_wns] ps, insertion [format %.1f $high] ps, skew [format %.1f [expr {$high - $low}]] ps"
if {$chain_step ne ""} {
  append message ", chain step setup [lindex $chain_step 0] hold [lindex $chain_step 1]"
}
puts "flat_timing: $message"

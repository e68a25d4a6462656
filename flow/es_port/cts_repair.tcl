# ======================================================================
# cts_repair.tcl: memory clocks on the tree, then timing repair
# ======================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Register tree leaves
# ----------------------------------------------------------------------
# Nets reached from the clock port through tree buffers alone, which
# drive flop clock pins. Clock gates end the search, because the
# memories run on the ungated clock.
proc register_leaves {block port} {
  set leaves {}
  set pending [list [[$block findBTerm $port] getNet]]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUFx} $master]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[regexp {^(SDFH|DFFHQN)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr flops
      }
    }
    if {$flops} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Centre of a box, in database units
proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A clock buffer of the given master on a new net, fed from feed
proc add_clock_buffer {block master name feed x y} {
  set buffer [odb::dbInst_create $block $master clkbuf_$name]
  set net    [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer getFirstInput] connect $feed
  [$buffer getFirstOutput] connect $net
  return $net
}

# ----------------------------------------------------------------------
# Memory clock pins onto the register tree
# ----------------------------------------------------------------------
# A memory clock pin takes the same two last levels as the flops near
# it: a branch buffer beside the buffer that feeds the nearest register
# leaf, on the same net, then a leaf buffer of its own 3 um from the
# pin. The memory is then clocked with the flops around it, and its
# inputs need only their own 50 ps of hold. Hanging the pins on a leaf
# cost 60 ps of wire and a 150 ps slew, and twins of the leaf on its
# own feed came up to 35 ps late, slowing the flops of that feed too.
set leaves [register_leaves $block clk]
if {![llength $leaves]} {
  utl::error FLW 132 "no leaf of the register tree reaches a flop from port clk"
}
set dbu      [$block getDbUnitsPerMicron]
set offset   [expr {3 * $dbu}]
set memories {}
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin_name
  dict lappend memories $inst_name $pin_name
}

set branches {}
dict for {inst_name pin_names} $memories {
  set inst [$block findInst $inst_name]
  set first [$inst findITerm [lindex $pin_names 0]]
  lassign [box_centre [$first getBBox]] pin_x pin_y
  lassign [box_centre [$inst getBBox]] memory_x

  set nearest ""
  set nearest_distance 0
  foreach net $leaves {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      continue
    }
    lassign [box_centre [[$driver getInst] getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest [$driver getInst]
      set nearest_distance $distance
    }
  }
  set upper [[[$nearest getFirstInput] getNet] getFirstOutput]
  if {$upper eq "NULL" || $upper eq ""} {
    utl::error FLW 134 "leaf [$nearest getName] has no buffer above it"
  }
  set upper [$upper getInst]
  set feed  [[$upper getFirstInput] getNet]

  # One branch for each feed and column, so that no feed net is pulled
  # across the partition. Each stands 3 um off the feed's buffer towards
  # its column: side by side, the three BUFx12f made the grid's worst
  # drop.
  set side [expr {$pin_x > $memory_x ? "west" : "east"}]
  set key  [$feed getName],$side
  if {![dict exists $branches $key]} {
    lassign [box_centre [$upper getBBox]] upper_x upper_y
    set branch_x [expr {$side eq "west" ? $upper_x - $offset : $upper_x + $offset}]
    dict set branches $key [add_clock_buffer $block [$upper getMaster] memory_[dict size $branches] \
      $feed $branch_x $upper_y]
  }
  set branch [dict get $branches $key]

  # The two leaf buffers of a memory stand two rows apart, on rails of
  # their own
  set x [expr {$pin_x > $memory_x ? $pin_x + $offset : $pin_x - $offset}]
  set y $pin_y
  foreach pin_name $pin_names {
    set name [regsub -all {[./]} $inst_name/$pin_name _]
    [$inst findITerm $pin_name] connect [add_clock_buffer $block [$nearest getMaster] $name $branch $x $y]
    set y [expr {$y - 2 * [[$nearest getMaster] getHeight]}]
  }
  utl::info FLW 133 "$inst_name clocked through [$branch getName] from [$feed getName],\
    nearest leaf [$nearest getName] [expr {$nearest_distance / double($dbu)}] um away"
}

global_connect

# ----------------------------------------------------------------------
# Constraints with the tree
# ----------------------------------------------------------------------
# Port budgets count from the tree's mean arrival once it is built, so
# the SDC is read again. The flow has dropped SDC_FILE by now.
set ::clock_tree_built 1
source $::env(PORT_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -digits 1
report_clock_latency -digits 1

# ----------------------------------------------------------------------
# Setup and hold at both corners, then legal places
# ----------------------------------------------------------------------
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

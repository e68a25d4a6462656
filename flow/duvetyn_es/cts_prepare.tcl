# ======================================================================
# cts_prepare.tcl: clock trunk and band tree before the tree builder
# ======================================================================

source [file join [file dirname [info script]] outline.tcl]

# Clock wires are routed on M5 and above, whose resistance is about a
# third of the platform's estimate for all layers.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Plan figures, um
# ----------------------------------------------------------------------
# Repeaters stand at most repeater_span apart along every branch. The
# band tree runs 2 um above the edge register regions, in the rows that
# the regions leave free. The flow sources this hook inside a proc, so
# what the procs below share is global.
set ::tree_master   BUFx12f_ASAP7_75t_SL
set ::repeater_span 90.0
set tree_clearance  2.0
set trunk_start     1.5

# ----------------------------------------------------------------------
# Root, partitions and the plan of the band
# ----------------------------------------------------------------------
proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc centre_of {box} {
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set pll ""
set partitions {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    es_pll  { set pll $inst }
    es_port { lappend partitions $inst }
  }
}
set root_term [$pll findITerm clk_out]
set root_net  [$root_term getNet]
if {$root_net eq "NULL"} {
  utl::error FLW 301 "[$pll getName]/clk_out drives no net"
}

set port_master [[lindex $partitions 0] getMaster]
set plan [outline::plan [microns [$port_master getWidth]] [microns [$port_master getHeight]]]
set ::tree_y [expr {[dict get $plan edge_top] + $tree_clearance}]

# One leaf for each partition, under its clk pin, west to east
set leaves {}
foreach inst $partitions {
  lassign [centre_of [[$inst findITerm clk] getBBox]] x
  lappend leaves [list $x $inst]
}
set leaves [lsort -real -index 0 $leaves]

# ----------------------------------------------------------------------
# Buffers and branches
# ----------------------------------------------------------------------
# A buffer of the tree at x y, fed from net feed, driving a new net
# named name. The buffer is name_buffer: a cell and a net of one name
# break the netlist and the parasitics that sign-off writes and reads.
proc tree_buffer {name feed x y} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::tree_master]
  set inst   [odb::dbInst_create $block $master ${name}_buffer]
  set net    [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst getFirstInput] connect $feed
  [$inst getFirstOutput] connect $net
  return $net
}

# A straight branch from (x1, y1) to (x2, y2): evenly spaced repeaters,
# then the buffer at its end, whose net is returned
proc branch {name feed x1 y1 x2 y2} {
  set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  set steps  [expr {max(1, int(ceil($length / $::repeater_span - 1e-6)))}]
  for {set step 1} {$step < $steps} {incr step} {
    set share [expr {double($step) / $steps}]
    set feed  [tree_buffer ${name}_repeater$step $feed \
                 [expr {$x1 + $share * ($x2 - $x1)}] [expr {$y1 + $share * ($y2 - $y1)}]]
  }
  tree_buffer $name $feed $x2 $y2
}

# ----------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------
# From the PLL's clk_out, south through the centre column to the root
# of the band tree, which stands midway between the outer leaves.
set sinks {}
foreach iterm [$root_net getITerms] {
  if {$iterm ne $root_term} {
    lappend sinks $iterm
  }
}
set ports [$root_net getBTerms]

lassign [centre_of [$root_term getBBox]] pin_x
set keep_out_y [lindex [dict get $plan keep_out] 1]
set start_y    [expr {$keep_out_y - $trunk_start}]
set root_x     [expr {([lindex $leaves 0 0] + [lindex $leaves end 0]) / 2.0}]

foreach iterm $sinks {
  $iterm disconnect
}
foreach term $ports {
  $term disconnect
}
set trunk [tree_buffer clk_trunk $root_net $pin_x $start_y]
set trunk [branch clk_root $trunk $pin_x $start_y $root_x $::tree_y]

# ----------------------------------------------------------------------
# Band tree
# ----------------------------------------------------------------------
# A binary tree over the leaves: each node stands midway between its two
# children, so every leaf is the same distance from the root when the
# partitions are evenly spaced on both sides of the centre column.
proc band_tree {name feed x leaves distance} {
  set tree_y $::tree_y
  if {[llength $leaves] == 1} {
    lassign [lindex $leaves 0] leaf_x inst
    set port [regsub {^.*?(\d+)$} [$inst getName] {\1}]
    set net  [branch clk_tap_port$port $feed $x $tree_y $leaf_x $tree_y]
    return [list [list $leaf_x $net [expr {$distance + abs($leaf_x - $x)}]]]
  }
  set half [expr {[llength $leaves] / 2}]
  set taps {}
  foreach side {west east} part [list [lrange $leaves 0 [expr {$half - 1}]] [lrange $leaves $half end]] {
    if {[llength $part] == 1} {
      lappend taps {*}[band_tree ${name}_$side $feed $x $part $distance]
      continue
    }
    set middle [expr {([lindex $part 0 0] + [lindex $part end 0]) / 2.0}]
    set node   [branch ${name}_$side $feed $x $tree_y $middle $tree_y]
    lappend taps {*}[band_tree ${name}_$side $node $middle $part [expr {$distance + abs($middle - $x)}]]
  }
  return $taps
}

set taps [band_tree clk_node $trunk $root_x $leaves 0.0]
foreach tap $taps {
  lassign $tap leaf_x net distance
  utl::info FLW 302 "[$net getName] at x [format %.2f $leaf_x]: [format %.2f $distance] um of band tree"
}

# ----------------------------------------------------------------------
# Sinks onto the taps
# ----------------------------------------------------------------------
# Each partition's clk pin goes to its own tap, and every other sink to
# the tap nearest along the band, so that the tree builder balances each
# register against the partition whose flops it talks to. The model of
# the partition gives the builder its clock insertion delay.
proc nearest_tap {taps x} {
  set best ""
  foreach tap $taps {
    lassign $tap leaf_x net
    if {$best eq "" || abs($leaf_x - $x) < $best_distance} {
      set best $net
      set best_distance [expr {abs($leaf_x - $x)}]
    }
  }
  return $best
}

set counts [dict create]
foreach iterm $sinks {
  lassign [centre_of [[$iterm getInst] getBBox]] x
  if {[[$iterm getInst] getMaster] eq $port_master} {
    lassign [centre_of [$iterm getBBox]] x
  }
  set net [nearest_tap $taps $x]
  $iterm connect $net
  dict incr counts [$net getName]
}
foreach term $ports {
  lassign [centre_of [$term getBBox]] x
  set net [nearest_tap $taps $x]
  $term connect $net
  dict incr counts [$net getName]
}
dict for {name count} $counts {
  utl::info FLW 303 "$name: $count sinks"
}

# ----------------------------------------------------------------------
# Trees behind the clock gates, then the nets for the flow's builder
# ----------------------------------------------------------------------
# Each gated net gets its tree first. The flow's own call then builds
# below the tap nets and apb_clk alone, counts the time behind every
# gate into its balance, and leaves the trunk and band tree as placed.
# Built together, the gates were balanced as registers and their flops
# came 100 ps late. The list reaches the flow's call through CTS_ARGS,
# which it reads after this hook.
set clock_nets [lmap tap $taps { lindex $tap 1 }]
lappend clock_nets [[$block findBTerm apb_clk] getNet]

set gated_nets {}
foreach net $clock_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL"} {
        lappend gated_nets [$gated getName]
      }
    }
  }
}
utl::info FLW 304 "trees behind [llength $gated_nets] clock gates"
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $gated_nets

set clock_nets [lmap net $clock_nets { $net getName }]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$clock_nets}"
utl::info FLW 305 "tree builder takes [join $clock_nets {, }]"

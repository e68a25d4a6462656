# ======================================================================
# scan.tcl: scan flop swap and chain stitching by location
# ======================================================================

# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------
# Replaces every DFFHQN by the SDFH of the same size and Vt, under the
# same name, so that sign-off and the equivalence check still pair the
# registers. Flops whose names match one of skip_patterns stay plain.
# Until the chains are stitched, each scan input reads its own flop.
proc swap_scan_flops {scan_enable skip_patterns} {
  set db    [ord::get_db]
  set block [ord::get_db_block]

  set enable_term [$block findBTerm $scan_enable]
  if {$enable_term eq "NULL"} {
    utl::error FLW 110 "no port $scan_enable for the scan enable"
  }
  set enable_net [$enable_term getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable]
    $enable_term connect $enable_net
  }

  set swapped 0
  set kept    0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} {
      continue
    }
    set name [$inst getName]
    set skip 0
    foreach pattern $skip_patterns {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {$skip} {
      incr kept
      continue
    }

    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
      utl::error FLW 111 "no scan flop SDFHx${size}_ASAP7_75t_$flavour for $name"
    }

    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst

    # A flop that nothing reads still gets an output net for its chain
    if {[dict get $nets QN] eq "NULL"} {
      dict set nets QN [odb::dbNet_create $block ${name}_scan]
    }

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    if {$group ne "NULL"} {
      $group addInst $scan_inst
    }
    incr swapped
  }
  utl::info FLW 112 "swapped $swapped flops for scan flops, kept $kept plain"
  return $swapped
}

# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------
# The scan flops of the block, as a list of {instance x y}.
proc scan_flops {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend flops [list $inst $x $y]
  }
  return $flops
}

# Orders flops along a serpentine of horizontal strips from the south
# edge up, so that each link is short.
proc serpentine {flops strip} {
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {int([lindex $flop 2] / $strip)}] $flop
  }
  set order {}
  set westward 0
  foreach row [lsort -integer [dict keys $rows]] {
    set members [lsort -real -index 1 [dict get $rows $row]]
    if {$westward} {
      set members [lreverse $members]
    }
    lappend order {*}$members
    set westward [expr {!$westward}]
  }
  return $order
}

# Net of a port, made if the port has none.
proc port_net {name} {
  set block [ord::get_db_block]
  set term  [$block findBTerm $name]
  if {$term eq "NULL"} {
    utl::error FLW 113 "no port $name for a scan chain"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

# Drives an output port from a new source through a buffer of its own,
# placed at the port, so that no flop meets the port directly. A tie
# cell or buffer that fed the port before is removed once it drives
# nothing else.
proc drive_port {name source_net buffer_master} {
  set block  [ord::get_db_block]
  set net    [port_net $name]
  set term   [$block findBTerm $name]
  set driver [$net getFirstOutput]

  set master [[ord::get_db] findMaster $buffer_master]
  if {$master eq "NULL"} {
    utl::error FLW 116 "no buffer $buffer_master for port $name"
  }
  set label  [regsub -all {\W+} $name _]
  set buffer [odb::dbInst_create $block $master ${label}buffer]
  set output [odb::dbNet_create $block ${label}net]
  [$buffer getFirstInput] connect $source_net
  [$buffer getFirstOutput] connect $output
  $term connect $output

  set core [$block getCoreArea]
  set pin  [$term getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  while {$driver ne "NULL" && $driver ne ""} {
    set inst    [$driver getInst]
    set old_net [$driver getNet]
    if {[$old_net getITermCount] + [$old_net getBTermCount] > 1} {
      break
    }
    set input [$inst getFirstInput]
    set next  "NULL"
    if {$input ne "NULL" && $input ne ""} {
      set upstream [$input getNet]
      if {$upstream ne "NULL"} {
        $input disconnect
        set next [$upstream getFirstOutput]
        if {[$upstream getITermCount] + [$upstream getBTermCount] > 1} {
          set next "NULL"
        }
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $old_net
    set driver $next
  }
}

# Stitches the scan flops into one chain for each pair of ports. Flops
# are shared out by x into as many columns as chains, each chain runs
# up its column as a serpentine, and ends where it starts, at the south
# edge, because every scan port lies there. Each scan output is driven
# through a buffer of buffer_master.
proc stitch_scan_chains {inputs outputs strip {buffer_master BUFx2_ASAP7_75t_R}} {
  set count [llength $inputs]
  set flops [lsort -real -index 1 [scan_flops]]
  set total [llength $flops]
  if {$total == 0} {
    utl::error FLW 114 "no scan flops to stitch"
  }

  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last  [expr {($chain + 1) * $total / $count - 1}]
    set members [lrange $flops $first $last]

    # Up the west half of the column, down the east half
    set members [lsort -real -index 1 $members]
    set half    [expr {[llength $members] / 2}]
    set up      [serpentine [lrange $members 0 [expr {$half - 1}]] $strip]
    set down    [lreverse [serpentine [lrange $members $half end] $strip]]

    set previous [port_net [lindex $inputs $chain]]
    foreach flop [concat $up $down] {
      set inst [lindex $flop 0]
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    drive_port [lindex $outputs $chain] $previous $buffer_master
    utl::info FLW 115 "chain $chain: [llength $members] flops from [lindex $inputs $chain] to [lindex $outputs $chain]"
  }

  # The scan output buffers take their supplies from the grid's rules
  global_connect
}

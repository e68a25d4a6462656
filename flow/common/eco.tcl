# ======================================================================
# eco.tcl: procedures shared by both levels' ECO scripts
# ======================================================================

# Instances of the 1.0 layout, before any edit: none of them may move
set ::eco_prefix  eco_
set ::eco_added   {}
set ::eco_touched [dict create]
set ::eco_swapped {}

proc eco_block {} {
  return [ord::get_db_block]
}

proc eco_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 300 "no cell $name in the libraries"
  }
  return $master
}

proc eco_inst {name} {
  set inst [[eco_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 301 "no instance $name in the layout"
  }
  return $inst
}

# ----------------------------------------------------------------------
# Nets of the 1.0 registers
# ----------------------------------------------------------------------
# SDFH flops have QN alone, so a register's value is read inverted.
proc pin_net {inst_name pin} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 302 "$inst_name/$pin is not connected"
  }
  return [$net getName]
}

# Every net that gains or loses a pin is routed again. New nets of the
# change are named eco_net_..., apart from the cells, since a netlist
# cannot give a cell and a wire one name.
proc eco_net {name} {
  if {[string match ${::eco_prefix}* $name] && [[eco_block] findNet $name] eq "NULL"} {
    set name ${::eco_prefix}net_[string range $name [string length $::eco_prefix] end]
  }
  set net [[eco_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [eco_block] $name]
  }
  dict set ::eco_touched $name 1
  return $net
}

# A clock net keeps its wire, and the router adds the branch to the new
# pin, so that the latency of the 1.0 registers on it stays as it was
proc eco_unroute_touched {} {
  set count 0
  foreach name [dict keys $::eco_touched] {
    set net [[eco_block] findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL" && [$net getSigType] ne "CLOCK"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Fillers of the 1.0 layout go back where no new cell stands, under
# their own names, so that only the fillers around new cells change
proc eco_save_fillers {} {
  set fillers {}
  foreach inst [[eco_block] getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
      lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $fillers
}

proc eco_restore_fillers {fillers new_cells} {
  set taken [dict create]
  foreach name $new_cells {
    set box [[eco_inst $name] getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set restored 0
  foreach filler $fillers {
    lassign $filler name master x y orient
    set inst [odb::dbInst_create [eco_block] [eco_master $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    set box [$inst getBBox]
    set clear 1
    if {[dict exists $taken [$box yMin]]} {
      foreach span [dict get $taken [$box yMin]] {
        lassign $span x0 x1
        if {[$box xMin] < $x1 && [$box xMax] > $x0} {
          set clear 0
          break
        }
      }
    }
    if {$clear} {
      $inst setPlacementStatus PLACED
      incr restored
    } else {
      odb::dbInst_destroy $inst
    }
  }
  return $restored
}

# Masters of the filler cells in the layout
proc eco_filler_masters {} {
  set masters [dict create]
  foreach inst [[eco_block] getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
      dict set masters [[$inst getMaster] getName] 1
    }
  }
  return [dict keys $masters]
}

# ----------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------
# eco_cell NAME CELL PIN NET ..: the cell is created unplaced, and a net
# that does not exist yet is created with it
proc eco_cell {name cell args} {
  set inst [odb::dbInst_create [eco_block] [eco_master $cell] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 303 "instance $name exists already"
  }
  foreach {pin net} $args {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 304 "$cell has no pin $pin"
    }
    $iterm connect [eco_net $net]
  }
  lappend ::eco_added $name
  return $inst
}

# Moves a register's D input onto a new net, and returns the old one
proc eco_move_input {inst_name pin new_net} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  set old [[$iterm getNet] getName]
  dict set ::eco_touched $old 1
  $iterm disconnect
  $iterm connect [eco_net $new_net]
  return $old
}

# ----------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------
# Each new cell starts at the mean of the placed pins it connects to,
# repeated so that cells joined only to new cells follow their
# neighbours. The detailed placer then legalizes them into free rows
# while every 1.0 instance is locked.
proc eco_seed_locations {names {passes 4}} {
  set block [eco_block]
  set placed [dict create]
  set anchored [dict create]

  # A cell that drives a 1.0 register goes next to it, so that the
  # register's input wire stays as short as it was
  foreach name $names {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        if {[lsearch -exact $names [$load_inst getName]] < 0 && [string match SDF* [[$load_inst getMaster] getName]]} {
          $inst setLocation {*}[$load_inst getLocation]
          $inst setPlacementStatus PLACED
          dict set placed $name 1
          dict set anchored $name 1
        }
      }
    }
  }

  for {set pass 0} {$pass < $passes} {incr pass} {
    foreach name $names {
      if {[dict exists $anchored $name]} {
        continue
      }
      set inst [$block findInst $name]
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} {
            continue
          }
          set other_name [$other_inst getName]
          if {[dict exists $placed $other_name] || [lsearch -exact $names $other_name] < 0} {
            set box [$other_inst getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
          }
        }
      }
      if {$count > 0} {
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $inst setPlacementStatus PLACED
        dict set placed $name 1
      }
    }
  }
  foreach name $names {
    if {![dict exists $placed $name]} {
      utl::error FLW 305 "new cell $name reaches no placed pin"
    }
  }
}

# 1.0 instances are locked around each legalization, and placed again
# after it, so that only new cells move.
proc eco_lock_frozen {frozen status} {
  foreach inst $frozen {
    $inst setPlacementStatus $status
  }
}

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
# New flops go into the chain in front of a 1.0 chain flop: the net that
# fed its scan input feeds the first new flop, and the last new flop's
# output feeds it. The scan enable is the chain flop's own.
proc eco_stitch {chain_flop new_flops} {
  set target [eco_inst $chain_flop]
  set si [$target findITerm SI]
  set source [[$si getNet] getName]
  dict set ::eco_touched $source 1
  set enable [[[$target findITerm SE] getNet] getName]
  foreach name $new_flops {
    set flop [eco_inst $name]
    set link ${::eco_prefix}scan_[string map {\\ "" [ _ ] _ . _ $ _} $name]
    eco_cell ${link}_hold BUFx2_ASAP7_75t_R A $source Y ${link}_in
    [$flop findITerm SI] connect [eco_net ${link}_in]
    [$flop findITerm SE] connect [eco_net $enable]
    # The chain goes on from the flop's own output net
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [eco_net ${link}_out]
    }
    set source [[$output getNet] getName]
  }

  # The link back into the chain gets its buffer too: a flop's output
  # next to the following scan input misses hold at the fast corner
  set link ${::eco_prefix}scan_return_[string map {\\ "" [ _ ] _ . _ $ _} $chain_flop]
  eco_cell ${link}_hold BUFx2_ASAP7_75t_R A $source Y ${link}_in
  $si disconnect
  $si connect [eco_net ${link}_in]
}

# Flops of the chain from a scan input, in shift order, through the
# buffers and inverters that the flow put between them
proc eco_chain {scan_in} {
  set block [eco_block]
  set net [[$block findBTerm $scan_in] getNet]
  set flops {}
  set seen [dict create]
  while {1} {
    set next ""
    set queue [list $net]
    while {[llength $queue] > 0 && $next eq ""} {
      set queue [lassign $queue current]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[string match SDF* $cell] && [[$iterm getMTerm] getName] eq "SI"} {
          set next $inst
          break
        }
        if {[regexp {^(BUF|INV|HB)} $cell]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend queue [$out getNet]
            }
          }
        }
      }
    }
    if {$next eq ""} {
      break
    }
    if {[dict exists $seen [$next getName]]} {
      utl::error FLW 306 "chain from $scan_in meets [$next getName] twice"
    }
    dict set seen [$next getName] 1
    lappend flops [$next getName]
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}

# The 1.0 flop of a list nearest to the mean place of some new cells
proc eco_nearest {names candidates} {
  set sum_x 0
  set sum_y 0
  foreach name $names {
    set box [[eco_inst $name] getBBox]
    incr sum_x [$box xMin]
    incr sum_y [$box yMin]
  }
  set x [expr {$sum_x / [llength $names]}]
  set y [expr {$sum_y / [llength $names]}]
  set best ""
  set best_distance 1e30
  foreach candidate $candidates {
    set box [[eco_inst $candidate] getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $candidate
    }
  }
  return $best
}

# The new flops get a leaf of their own: a copy of the leaf buffer of the
# nearest 1.0 flop of a list, on the same branch, so that the 1.0
# leaves keep their loads and their latency
proc eco_clock {new_flops neighbours} {
  set neighbour [eco_nearest $new_flops $neighbours]
  set leaf [[[eco_inst $neighbour] findITerm CLK] getNet]
  set driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    utl::error FLW 307 "clock net [$leaf getName] has no driver"
  }
  set branch ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      set branch [[$iterm getNet] getName]
    }
  }

  set buffer [eco_cell ${::eco_prefix}clkbuf [[$driver getMaster] getName] A $branch Y ${::eco_prefix}clknet]
  [eco_net ${::eco_prefix}clknet] setSigType CLOCK
  set sum_x 0
  set sum_y 0
  foreach name $new_flops {
    set flop [eco_inst $name]
    [$flop findITerm CLK] connect [eco_net ${::eco_prefix}clknet]
    set box [$flop getBBox]
    incr sum_x [$box xMin]
    incr sum_y [$box yMin]
  }
  $buffer setLocation [expr {$sum_x / [llength $new_flops]}] [expr {$sum_y / [llength $new_flops]}]
  $buffer setPlacementStatus PLACED
  return [$buffer getName]
}

# ----------------------------------------------------------------------
# Timing repair of the change
# ----------------------------------------------------------------------
# Only the new cells and the nets that the change touched may be sized
# or buffered: every other 1.0 instance and net is dont_touch meanwhile.
proc eco_repair {frozen} {
  set block [eco_block]
  foreach inst $frozen {
    $inst setDoNotTouch 1
  }
  set held {}
  foreach net [$block getNets] {
    if {![dict exists $::eco_touched [$net getName]] && ![$net isSpecial]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }

  repair_design
  repair_timing -setup -skip_pin_swap

  foreach inst $frozen {
    $inst setDoNotTouch 0
  }
  foreach net $held {
    $net setDoNotTouch 0
  }
}

# A 1.0 path that the change lengthened is made faster by giving its
# logic cells the SLVT twin of the same size, which keeps footprint, pins
# and wires: no cell moves. Only paths through a new cell are taken,
# worst first, while they stay under the margin. Flops and clock gates keep their flavour, so the clock tree's
# latencies stay as they were.
proc eco_vt_swap {margin new_cells {rounds 20}} {
  set new [dict create]
  foreach name $new_cells {
    dict set new $name 1
  }
  set swapped 0
  for {set round 0} {$round < $rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200 -endpoint_path_count 1]
    set changed 0
    foreach path $paths {
      # Only paths through the change
      set through 0
      foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell ne "" && [dict exists $new [get_full_name $cell]]} {
          set through 1
          break
        }
      }
      if {!$through} {
        continue
      }
      foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell eq ""} {
          continue
        }
        set inst [[eco_block] findInst [get_full_name $cell]]
        if {$inst eq "NULL"} {
          continue
        }
        set cell [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $cell -> base flavour] || [regexp {^(SDF|DFF|ICG)} $cell]} {
          continue
        }
        set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
        if {$faster ne "NULL"} {
          lappend ::eco_swapped "[$inst getName] $cell"
          $inst swapMaster $faster
          incr swapped
          incr changed
        }
      }
    }
    if {$changed == 0} {
      break
    }
  }
  return $swapped
}

# Instances that are not in a list of 1.0 instances, by name
proc eco_new_instances {frozen} {
  set old [dict create]
  foreach inst $frozen {
    dict set old [$inst getName] 1
  }
  set names {}
  foreach inst [[eco_block] getInsts] {
    if {![dict exists $old [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# Nets of the new instances, which have no wires yet or lost a pin
proc eco_touch_new {names} {
  foreach name $names {
    foreach iterm [[eco_inst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ::eco_touched [$net getName] 1
      }
    }
  }
}

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------
# One group at each grid point whose surroundings hold rows and no
# macro: pitch in um across and up, starting half a pitch in.
set ::spare_cells {
  TIEHIx1_ASAP7_75t_R  tiehi
  INVx1_ASAP7_75t_R    inv0
  INVx1_ASAP7_75t_R    inv1
  BUFx2_ASAP7_75t_R    buf0
  NAND2x1_ASAP7_75t_R  nand0
  NAND2x1_ASAP7_75t_R  nand1
  NOR2x1_ASAP7_75t_R   nor0
  NOR2x1_ASAP7_75t_R   nor1
  AO21x1_ASAP7_75t_R   ao21
  OA21x2_ASAP7_75t_R   oa21
  AO22x1_ASAP7_75t_R   ao22
  XOR2x1_ASAP7_75t_R   xor0
  SDFHx1_ASAP7_75t_R   flop
}

# Output pins of the spare cells, left open
set ::spare_outputs {H Y QN}

proc spare_blocked {x y blockages} {
  foreach box $blockages {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# A grid point on a macro or off the rows moves to the nearest free
# point within half a pitch, across first; with none, the cell of the
# grid holds no rows and gets no group.
proc spare_point {x y half_x half_y blockages rows step} {
  for {set dy 0} {$dy <= $half_y} {incr dy $step} {
    foreach sy [list $dy [expr {-$dy}]] {
      for {set dx 0} {$dx <= $half_x} {incr dx $step} {
        foreach sx [list $dx [expr {-$dx}]] {
          set px [expr {$x + $sx}]
          set py [expr {$y + $sy}]
          if {![spare_blocked $px $py $blockages] && [spare_blocked $px $py $rows]} {
            return [list $px $py]
          }
        }
      }
    }
  }
  return {}
}

# Returns the number of groups placed
proc eco_spares {pitch_x pitch_y margin} {
  set block [eco_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]

  # Macros and hardened blocks, with a margin, and their keep-outs
  set blockages {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blockages [list [expr {[$box xMin] - $margin * $dbu}] [expr {[$box yMin] - $margin * $dbu}] \
                              [expr {[$box xMax] + $margin * $dbu}] [expr {[$box yMax] + $margin * $dbu}]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set groups 0
  set step_x [expr {int($pitch_x * $dbu)}]
  set step_y [expr {int($pitch_y * $dbu)}]
  for {set grid_y [expr {[$core yMin] + $step_y / 2}]} {$grid_y < [$core yMax]} {incr grid_y $step_y} {
    for {set grid_x [expr {[$core xMin] + $step_x / 2}]} {$grid_x < [$core xMax]} {incr grid_x $step_x} {
      set point [spare_point $grid_x $grid_y [expr {$step_x / 2}] [expr {$step_y / 2}] $blockages $rows $dbu]
      if {$point eq ""} {
        continue
      }
      lassign $point x y
      set group "spare_${groups}"
      set tie [eco_cell ${group}_tielo TIELOx1_ASAP7_75t_R L ${group}_tie]
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      foreach {cell suffix} $::spare_cells {
        set inst [eco_cell ${group}_$suffix $cell]
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] in {POWER GROUND}} {
            continue
          }
          if {[$mterm getIoType] eq "INPUT"} {
            $iterm connect [eco_net ${group}_tie]
          }
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
      }
      $tie setDoNotTouch 1
      incr groups
    }
  }
  return $groups
}

# One line per new cell: name, cell and place in um, for the records
proc eco_write_cells {names path} {
  set dbu [[eco_block] getDbUnitsPerMicron]
  set out [open $path w]
  foreach name [lsort $names] {
    set inst [eco_inst $name]
    lassign [$inst getLocation] x y
    puts $out [format "%-60s %-24s %9.3f %9.3f" $name [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  close $out
}

# Cell area of a list of instances, in um2
proc eco_area {names} {
  set dbu [[eco_block] getDbUnitsPerMicron]
  set area 0.0
  foreach name $names {
    set master [[eco_inst $name] getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return [format %.1f $area]
}

# Largest distance from a row site to its nearest spare group, in um,
# sampled on a grid of the given step
proc eco_spare_reach {step} {
  set block [eco_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups {}
  foreach inst [$block getInsts] {
    if {[string match spare_*_tielo [$inst getName]]} {
      set box [$inst getBBox]
      lappend groups [list [$box xMin] [$box yMin]]
    }
  }
  set worst 0
  set last_y -1e30
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    if {$y - $last_y < $step * $dbu && $y != $last_y} {
      continue
    }
    set last_y $y
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x [expr {int($step * $dbu)}]} {
      set nearest 1e30
      foreach group $groups {
        lassign $group gx gy
        set distance [expr {hypot($x - $gx, $y - $gy)}]
        if {$distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $worst} {
        set worst $nearest
      }
    }
  }
  return [expr {$worst / $dbu}]
}

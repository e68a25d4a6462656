# ======================================================================
# bump_pins.tcl: supply pins where the bumps land on M9
# ======================================================================

source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] bumps.tcl]

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set layer [$tech findLayer $bumps::layer]
set half  [expr {round($bumps::pad / 2.0 * $dbu)}]

# ----------------------------------------------------------------------
# Plan from the die and the PLL
# ----------------------------------------------------------------------
proc microns {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "es_pll"} {
    set pll [microns [$inst getBBox]]
  }
}
lassign $pll x1 y1 x2 y2
set margin $outline::keep_out
set keep_out [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
set bumps [bumps::plan [microns [$block getDieArea]] $pll $keep_out]

# ----------------------------------------------------------------------
# Straps of a net on the bump layer
# ----------------------------------------------------------------------
proc bump_layer_straps {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $layer} {
        continue
      }
      lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
  return $boxes
}

# ----------------------------------------------------------------------
# Supply pins at the bumps alone
# ----------------------------------------------------------------------
# The grid generator makes a pin of each strap that ends on the die's
# edge, as the M7 straps over the partitions do at the north edge. The
# supply enters only at the bumps, so those pins go.
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] ne $layer} {
        odb::dbBPin_destroy $pin
        break
      }
    }
  }
}

# ----------------------------------------------------------------------
# One pin shape for each strap under a bump
# ----------------------------------------------------------------------
# Each shape covers the strap where the pad lies over it, so the supply
# is fed across the pad as the bump feeds it, not at one point. The
# bump's centre must itself lie on a strap, since the same points feed
# the sign-off drop analysis.
set terms  [dict create]
set shapes 0
foreach bump $bumps {
  lassign $bump net_name x y
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 231 "bump on $net_name, which the design lacks"
  }
  if {![dict exists $terms $net_name]} {
    set term [$block findBTerm $net_name]
    if {$term eq "NULL"} {
      set term [odb::dbBTerm_create $net $net_name]
    }
    $term setSigType [$net getSigType]
    $term setIoType INOUT
    dict set terms $net_name $term
  }
  set term [dict get $terms $net_name]

  set cx [expr {round($x * $dbu)}]
  set cy [expr {round($y * $dbu)}]
  set centred 0
  foreach strap [bump_layer_straps $net $layer] {
    lassign $strap x1 y1 x2 y2
    if {$cx >= $x1 && $cx <= $x2 && $cy >= $y1 && $cy <= $y2} {
      set centred 1
    }
    set x1 [expr {max($x1, $cx - $half)}]
    set x2 [expr {min($x2, $cx + $half)}]
    set y1 [expr {max($y1, $cy - $half)}]
    set y2 [expr {min($y2, $cy + $half)}]
    if {$x1 >= $x2 || $y1 >= $y2} {
      continue
    }
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin $layer $x1 $y1 $x2 $y2
    $pin setPlacementStatus FIRM
    incr shapes
  }
  if {!$centred} {
    utl::error FLW 232 "the bump at $x $y lies on no $net_name strap of $bumps::layer"
  }
}

utl::info FLW 233 "[llength $bumps] bumps give $shapes pin shapes on $bumps::layer"

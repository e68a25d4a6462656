# ======================================================================
# pll_join.tcl: PLL ground straps joined to the core mesh
# ======================================================================

# The grid over the PLL replaces the mesh there, and the mesh stops one
# keep-out short of it, so its VSS straps would float. Each one is joined
# to the mesh strap on its own line across that gap.

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

set pll ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "es_pll"} {
    set pll $inst
  }
}
set pll_box [$pll getBBox]
set ground  [$block findNet VSS]

# ----------------------------------------------------------------------
# Straps of the ground net on one layer, inside and outside the PLL
# ----------------------------------------------------------------------
proc ground_straps {net layer box} {
  set inside  {}
  set outside {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $layer} {
        continue
      }
      set strap [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      set centre_x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set centre_y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      if {$centre_x > [$box xMin] && $centre_x < [$box xMax] &&
          $centre_y > [$box yMin] && $centre_y < [$box yMax]} {
        lappend inside $strap
      } else {
        lappend outside $strap
      }
    }
  }
  list $inside $outside
}

# ----------------------------------------------------------------------
# Joins
# ----------------------------------------------------------------------
# Along its own line, each strap over the PLL meets the nearest mesh
# strap on either side.
set swire [odb::dbSWire_create $ground ROUTED]
set joins 0
foreach layer_name {M8 M9} {
  set layer [$tech findLayer $layer_name]
  set along [expr {[$layer getDirection] eq "HORIZONTAL" ? 0 : 1}]
  set across [expr {1 - $along}]
  lassign [ground_straps $ground $layer $pll_box] inside outside
  foreach strap $inside {
    set low  ""
    set high ""
    foreach other $outside {
      if {[lindex $other $across] != [lindex $strap $across] ||
          [lindex $other [expr {$across + 2}]] != [lindex $strap [expr {$across + 2}]]} {
        continue
      }
      set other_end   [lindex $other [expr {$along + 2}]]
      set other_start [lindex $other $along]
      if {$other_end <= [lindex $strap $along] && ($low eq "" || $other_end > $low)} {
        set low $other_end
      }
      if {$other_start >= [lindex $strap [expr {$along + 2}]] && ($high eq "" || $other_start < $high)} {
        set high $other_start
      }
    }
    foreach {from to} [list $low [lindex $strap $along] [lindex $strap [expr {$along + 2}]] $high] {
      if {$from eq "" || $to eq ""} {
        continue
      }
      set gap $strap
      lset gap $along $from
      lset gap [expr {$along + 2}] $to
      odb::dbSBox_create $swire $layer {*}$gap STRIPE
      incr joins
    }
  }
}

if {$joins == 0} {
  utl::error FLW 241 "no VSS strap over the PLL could be joined to the mesh"
}
utl::info FLW 242 "$joins joins between the PLL's VSS straps and the mesh"

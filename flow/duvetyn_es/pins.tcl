# ======================================================================
# pins.tcl: south-edge pins in the frozen order, ref_clk by the PLL
# ======================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Frozen order
# ----------------------------------------------------------------------
# Groups from west to east, and the order of fields inside a group.
set group_order  {0 4 1 5 centre 2 6 3 7}
set port_fields  {ing_valid ing_slot gnt_valid gnt_slot egr_valid ing_data egr_data}
set centre_fields {
  apb_clk apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata
  apb_prdata apb_pready apb_pslverr apb_irq
  mf_start rst_n
  scan_en test_mode scan_in scan_out
  edge_clk
}

# Edge pins alternate between two vertical layers. Pins next to each
# other are at least pin_gap apart, pins on one layer at least three of
# its tracks.
set pin_layers  {M5 M7}
set pin_length  0.5
set pin_gap     0.072
set group_inset 0.5

# ----------------------------------------------------------------------
# Ports by group
# ----------------------------------------------------------------------
set groups [dict create]
set area_pins {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit
  if {$bit eq ""} {
    set bit 0
  }
  if {$name eq "ref_clk"} {
    lappend area_pins $term
  } elseif {[regexp {^(ing|gnt|egr)(\d)_(\w+)$} $base -> side port field]} {
    set rank [lsearch -exact $port_fields ${side}_$field]
    dict lappend groups $port [list $rank $bit $name ${side}_$field]
  } elseif {[set rank [lsearch -exact $centre_fields $base]] >= 0} {
    dict lappend groups centre [list $rank $bit $name $base]
  } else {
    utl::error FLW 211 "port $name has no place in the frozen pin order"
  }
}

# ----------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------
# {origin step} of the vertical tracks of a layer, in um
proc track_pattern {layer_name} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set xs    [[$block findTrackGrid $layer] getGridX]
  list [expr {[lindex $xs 0] / double($dbu)}] \
       [expr {([lindex $xs 1] - [lindex $xs 0]) / double($dbu)}]
}

proc snap_up_to_track {x pattern} {
  lassign $pattern origin step
  expr {$origin + ceil(($x - $origin) / $step - 1e-6) * $step}
}

set patterns [dict create]
foreach layer $pin_layers {
  dict set patterns $layer [track_pattern $layer]
}

# Supply straps on a pin layer that cross the rows from south to north
# (default: the band at the south edge), as {west east} spans in um that
# pins keep clear of by two tracks
proc strap_spans {layer_name pattern {south ""} {north ""}} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set layer  [[[ord::get_db] getTech] findLayer $layer_name]
  if {$south eq ""} {
    set south [expr {[[$block getCoreArea] yMin] / double($dbu)}]
    set north [expr {$south + 2}]
  }
  set margin [expr {2 * [lindex $pattern 1]}]
  set spans {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [$sbox getTechLayer] ne $layer
            || [$sbox yMin] > $north * $dbu || [$sbox yMax] < $south * $dbu} {
          continue
        }
        lappend spans [list [expr {[$sbox xMin] / double($dbu) - $margin}] \
                            [expr {[$sbox xMax] / double($dbu) + $margin}]]
      }
    }
  }
  lsort -real -index 0 $spans
}

set blocked [dict create]
foreach layer $pin_layers {
  dict set blocked $layer [strap_spans $layer [dict get $patterns $layer]]
}

# First track at or east of x that no strap span covers
proc free_track {x pattern spans} {
  set x [snap_up_to_track $x $pattern]
  foreach span $spans {
    lassign $span west east
    if {$x >= $west && $x <= $east} {
      set x [snap_up_to_track [expr {$east + 1e-3}] $pattern]
    }
  }
  return $x
}

# ----------------------------------------------------------------------
# Placement of one group
# ----------------------------------------------------------------------
# Each pin goes as near as it can to its wanted x, in order, with the
# gaps kept. A group that runs past its span is moved back west once.
proc lay_out_group {wanted span pin_layers pin_gap patterns blocked} {
  lassign $span west east
  set shift 0.0
  for {set attempt 0} {$attempt < 2} {incr attempt} {
    set placed {}
    set last_any -1e9
    set last [dict create]
    foreach layer $pin_layers {
      dict set last $layer -1e9
    }
    set index 0
    foreach x $wanted {
      set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
      set pattern [dict get $patterns $layer]
      set same_gap [expr {3 * [lindex $pattern 1]}]
      set x [expr {max($x - $shift, $west, $last_any + $pin_gap, [dict get $last $layer] + $same_gap)}]
      set x [free_track $x $pattern [dict get $blocked $layer]]
      lappend placed [list $x $layer]
      set last_any $x
      dict set last $layer $x
      incr index
    }
    set overrun [expr {$last_any - $east}]
    if {$overrun <= 0} {
      return $placed
    }
    set shift [expr {$shift + $overrun}]
  }
  utl::error FLW 212 "pin group does not fit between $west and $east um"
}

# ----------------------------------------------------------------------
# Spans and wanted positions
# ----------------------------------------------------------------------
set partitions [dict create]
set pll ""
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    es_port {
      regexp {(\d+)$} [$inst getName] -> port
      dict set partitions $port $inst
    }
    es_pll {
      set pll $inst
    }
  }
}

proc span_of {inst inset} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  list [expr {[$box xMin] / double($dbu) + $inset}] [expr {[$box xMax] / double($dbu) - $inset}]
}

# A port's pin goes under the partition pin of the same field, so the
# wire through the edge register runs straight up. Without such a pin
# the group is spread evenly.
proc wanted_under_partition {members inst span} {
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  set origin [[$inst getBBox] xMin]
  set wanted {}
  foreach member $members {
    lassign $member rank bit name field
    set inner $field
    if {[string match {*\[*} $name]} {
      set inner "$field\[$bit\]"
    }
    set mterm [$master findMTerm $inner]
    if {$mterm eq "NULL"} {
      return [spread_evenly [llength $members] $span]
    }
    set box [$mterm getBBox]
    lappend wanted [expr {($origin + ([$box xMin] + [$box xMax]) / 2.0) / $dbu}]
  }
  return $wanted
}

proc spread_evenly {count span} {
  lassign $span west east
  set step [expr {($east - $west) / max($count, 1)}]
  set wanted {}
  for {set i 0} {$i < $count} {incr i} {
    lappend wanted [expr {$west + ($i + 0.5) * $step}]
  }
  return $wanted
}

# ----------------------------------------------------------------------
# Edge pins
# ----------------------------------------------------------------------
set centre_span [list [lindex [span_of [dict get $partitions 5] 0] 1] \
                      [lindex [span_of [dict get $partitions 2] 0] 0]]
set centre_span [list [expr {[lindex $centre_span 0] + $group_inset}] \
                      [expr {[lindex $centre_span 1] - $group_inset}]]

set count 0
foreach group $group_order {
  set members [lsort -integer -index 1 [dict get $groups $group]]
  set members [lsort -integer -index 0 $members]
  if {$group eq "centre"} {
    set span   $centre_span
    set wanted [spread_evenly [llength $members] $span]
  } else {
    set inst   [dict get $partitions $group]
    set span   [span_of $inst $group_inset]
    set wanted [wanted_under_partition $members $inst $span]
  }
  foreach member $members spot [lay_out_group $wanted $span $pin_layers $pin_gap $patterns $blocked] {
    lassign $spot x layer
    set width [expr {[[[[ord::get_db] getTech] findLayer $layer] getWidth] / double($dbu)}]
    place_pin -pin_name [lindex $member 2] -layer $layer \
      -location [list $x [expr {$pin_length / 2.0}]] -pin_size [list $width $pin_length]
    incr count
  }
}

# ----------------------------------------------------------------------
# Reference clock
# ----------------------------------------------------------------------
# An area pin on M7 over the keep-out, south of the PLL's ref_clk pin,
# where the reference bump's via stack lands. The stack passes M8 and M9,
# so the pin stands in a gap of the M8 straps and on the first M7 track
# east of the PLL's pin that clears the M7 and M9 straps.

# Horizontal straps on a layer between x1 and x2, as {south north} spans
# in um, sorted
proc strap_rows {layer_name x1 x2} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set spans {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [$sbox getTechLayer] ne $layer
            || [$sbox xMin] > $x2 * $dbu || [$sbox xMax] < $x1 * $dbu} {
          continue
        }
        lappend spans [list [expr {[$sbox yMin] / double($dbu)}] [expr {[$sbox yMax] / double($dbu)}]]
      }
    }
  }
  lsort -real -index 0 $spans
}

# The M8 straps leave gaps of about 1 um, so the pin is centred on the gap
# nearest to its wanted place, where the stack's M8 landing fits.
set area_size {0.16 1.0}
set least_gap 0.4
foreach term $area_pins {
  set box [[$pll findITerm [$term getName]] getBBox]
  set pattern [track_pattern M7]
  set pll_south [expr {[[$pll getBBox] yMin] / double($dbu)}]
  set wanted [expr {$pll_south - 2.5}]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]

  set y ""
  set rows [strap_rows M8 [expr {$x - 2.0}] [expr {$x + 2.0}]]
  foreach lower [lrange $rows 0 end-1] upper [lrange $rows 1 end] {
    set south [lindex $lower 1]
    set north [lindex $upper 0]
    set centre [expr {($south + $north) / 2.0}]
    if {$north - $south < $least_gap || $centre > $pll_south - 1.0} {
      continue
    }
    if {$y eq "" || abs($centre - $wanted) < abs($y - $wanted)} {
      set y $centre
    }
  }
  if {$y eq ""} {
    utl::error FLW 215 "no gap in the M8 straps for [$term getName]"
  }

  # The M9 landing of the stack keeps 0.4 um more from the M9 straps
  set spans [strap_spans M7 $pattern [expr {$y - 1.0}] [expr {$y + 1.0}]]
  foreach span [strap_spans M9 $pattern [expr {$y - 1.0}] [expr {$y + 1.0}]] {
    lassign $span west east
    lappend spans [list [expr {$west - 0.4}] [expr {$east + 0.4}]]
  }
  set x [free_track $x $pattern [lsort -real -index 0 $spans]]
  place_pin -pin_name [$term getName] -layer M7 -location [list $x $y] -pin_size $area_size
  utl::info FLW 214 "[$term getName] at ([format %.3f $x], [format %.3f $y]), clear of the M7 to M9 straps"
  incr count
}

utl::info FLW 213 "placed $count pins"

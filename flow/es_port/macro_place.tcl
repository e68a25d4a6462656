# ======================================================================
# macro_place.tcl: two memory columns facing the logic
# ======================================================================

# ----------------------------------------------------------------------
# Arrangement
# ----------------------------------------------------------------------
# Rows count from the south edge: row 0 holds the context memories, row
# k + 1 the data pair k. The write side stands in the west column.
set row_pitch   34.56
set pin_band    17.28
set track_y     0.048

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]

# ----------------------------------------------------------------------
# Memories by name
# ----------------------------------------------------------------------
set taken {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_data(\d+)[./]u_mem$} $name -> index]} {
    set row  [expr {$index / 2 + 1}]
    set side [expr {$index % 2 ? "east" : "west"}]
  } elseif {[regexp {^u_wr_ctx[./]u_mem$} $name]} {
    set row  0
    set side west
  } elseif {[regexp {^u_rd_ctx[./]u_mem$} $name]} {
    set row  0
    set side east
  } else {
    utl::error FLW 101 "macro $name has no place in the partition floorplan"
  }

  if {[dict exists $taken $row,$side]} {
    utl::error FLW 102 "$name and [dict get $taken $row,$side] share row $row on the $side side"
  }
  dict set taken $row,$side $name

  # Memory pins lie on the west edge, so the west column is mirrored to
  # face them east. Rows sit on M4 tracks, which the pins follow.
  set width [expr {[$master getWidth] / double($dbu)}]
  set y [expr {$core_ly + $pin_band + $row * $row_pitch}]
  set y [expr {round($y / $track_y) * $track_y}]
  if {$side eq "west"} {
    set x $core_lx
    set orientation MY
  } else {
    set x [expr {$core_ux - $width}]
    set orientation R0
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

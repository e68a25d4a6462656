# ======================================================================
# band_congestion.tcl: wires across the band from the global routes
# ======================================================================

# Reads a globally routed database (LAYOUT_DB) and writes to
# CONGESTION_REPORT, for each cut across the band, the nets that the
# route guides carry through it on each horizontal layer against that
# layer's tracks in the band. Supply straps are not taken off the tracks.
read_db $::env(LAYOUT_DB)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Band and cuts
# ----------------------------------------------------------------------
# The band runs from the core's south edge up to the partitions. A cut
# stands in the middle of each gap between neighbouring partitions, and
# on both edges of the centre column, where most wires cross.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "es_port"} {
    set box [$inst getBBox]
    lappend partitions [list [$box xMin] [$box xMax] [$box yMin]]
  }
}
set partitions [lsort -integer -index 0 $partitions]
set band_low  [[$block getCoreArea] yMin]
set band_high [lindex $partitions 0 2]

set widest 0
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  set gap [expr {[lindex $east 0] - [lindex $west 1]}]
  if {$gap > $widest} {
    set widest $gap
    set centre [list [lindex $west 1] [lindex $east 0]]
  }
}
set cuts {}
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  lappend cuts [expr {([lindex $west 1] + [lindex $east 0]) / 2}]
}
lappend cuts [expr {[lindex $centre 0] + 1}] [expr {[lindex $centre 1] - 1}]
set cuts [lsort -integer -unique $cuts]

set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL" &&
      [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7} {
    lappend layers $layer
  }
}

# ----------------------------------------------------------------------
# Nets through each cut
# ----------------------------------------------------------------------
set crossings [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set seen {}
  foreach guide [$net getGuides] {
    set box   [$guide getBox]
    set layer [[$guide getLayer] getName]
    if {[$box yMax] <= $band_low || [$box yMin] >= $band_high} {
      continue
    }
    foreach cut $cuts {
      if {[$box xMin] <= $cut && [$box xMax] > $cut && [lsearch -exact $seen $cut,$layer] < 0} {
        lappend seen $cut,$layer
        dict incr crossings $cut,$layer
      }
    }
  }
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------
set report [open $::env(CONGESTION_REPORT) w]
set header [format "%-10s" "cut x um"]
foreach layer $layers {
  append header [format "  %14s" "[$layer getName] nets/tracks"]
}
append header [format "  %14s  %6s" "all nets/tracks" "use"]
puts $report "Band [format %.2f [expr {$band_low / double($dbu)}]] to [format %.2f [expr {$band_high / double($dbu)}]] um"
puts $report $header
foreach cut $cuts {
  set line [format "%-10.2f" [expr {$cut / double($dbu)}]]
  set used_total   0
  set tracks_total 0
  foreach layer $layers {
    set used   [expr {[dict exists $crossings $cut,[$layer getName]] ? [dict get $crossings $cut,[$layer getName]] : 0}]
    set tracks [expr {($band_high - $band_low) / [$layer getPitch]}]
    incr used_total $used
    incr tracks_total $tracks
    append line [format "  %14s" "$used/$tracks"]
  }
  append line [format "  %14s  %5.1f%%" "$used_total/$tracks_total" [expr {100.0 * $used_total / $tracks_total}]]
  puts $report $line
}
close $report

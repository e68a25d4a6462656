# ======================================================================
# macro_place.tcl: partitions, PLL and its keep-out
# ======================================================================

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Instances by master
# ----------------------------------------------------------------------
set partitions {}
set plls       {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    es_port { lappend partitions $inst }
    es_pll  { lappend plls $inst }
  }
}
if {[llength $partitions] != 8 || [llength $plls] != 1} {
  utl::error FLW 201 "expected 8 es_port and 1 es_pll, found [llength $partitions] and [llength $plls]"
}
set pll [lindex $plls 0]

set port_master [[lindex $partitions 0] getMaster]
set plan [outline::plan [expr {[$port_master getWidth] / double($dbu)}] \
                        [expr {[$port_master getHeight] / double($dbu)}]]

# The die of the flow's settings must be the one this partition gives
set die [$block getDieArea]
set die_now [outline::format_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
                                   { expr {$value / double($dbu)} }]]
set die_plan [outline::format_box [dict get $plan die]]
if {$die_now ne $die_plan} {
  utl::error FLW 204 "die is $die_now but the partition gives $die_plan: update DIE_AREA and CORE_AREA"
}

# ----------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------
# Each stands over its own pin group, all in R0 so that pins of one
# port run in the same order on the partition and on the die edge.
foreach inst $partitions {
  if {![regexp {(\d+)$} [$inst getName] -> port]} {
    utl::error FLW 202 "no port number in [$inst getName]"
  }
  lassign [dict get $plan port$port] x y
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------
# PLL
# ----------------------------------------------------------------------
lassign [dict get $plan pll] x y
place_macro -macro_name [$pll getName] -location [list $x $y] -orientation R0 -exact
$pll setPlacementStatus FIRM

# ----------------------------------------------------------------------
# PLL keep-out
# ----------------------------------------------------------------------
lassign [dict get $plan keep_out] x1 y1 x2 y2
create_blockage -region [list $x1 $y1 $x2 $y2]

# Signal wires stay off M1 to M4 there; M5 and above reach the PLL pins.
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}

utl::info FLW 203 "die [outline::format_box [dict get $plan die]], channel [format %.2f [dict get $plan channel]] um, centre [format %.2f [dict get $plan centre]] um"

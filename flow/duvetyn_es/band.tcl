# ======================================================================
# band.tcl: edge registers of each port under its partition
# ======================================================================

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------
# One region a port
# ----------------------------------------------------------------------
# The region spans the partition's width and the lower 30 rows of the
# band. Other cells are kept out of a region, so the rows above it stay
# free for port buffers and for repeaters on the centre's wires.
set partitions [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "es_port" && [regexp {(\d+)$} [$inst getName] -> port]} {
    dict set partitions $port $inst
  }
}

set members [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_edge(\d+)[./]} [$inst getName] -> port]} {
    dict lappend members $port $inst
  }
}

set port_master [[dict get $partitions 0] getMaster]
set plan [outline::plan [expr {[$port_master getWidth] / double($dbu)}] \
                        [expr {[$port_master getHeight] / double($dbu)}]]
set edge_top [expr {round([dict get $plan edge_top] * $dbu)}]

dict for {port partition} $partitions {
  if {![dict exists $members $port]} {
    utl::error FLW 221 "no edge logic u_edge$port"
  }
  set box    [$partition getBBox]
  set region [odb::dbRegion_create $block edge_band$port]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] [$core yMin] [$box xMax] $edge_top
  set group [odb::dbGroup_create $region edge_band$port]
  foreach inst [dict get $members $port] {
    $group addInst $inst
  }
  utl::info FLW 222 "edge_band$port: [llength [dict get $members $port]] cells"
}

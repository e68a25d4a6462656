# ======================================================================
# place_repair.tcl: partition scan enable line, then setup repair
# ======================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Scan enable of the partitions
# ----------------------------------------------------------------------
# The partitions' scan_en pins leave the top's own scan enable tree for
# a net of their own, driven beside the port's buffer, so that repair
# can buffer the 300 um to the outer partitions as one line. In the
# shared tree each stage also drove a cluster of scan flops.
set port_net [[$block findBTerm scan_en] getNet]
set feed     [[lindex [$port_net getITerms] 0] getInst]
set master   [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set driver   [odb::dbInst_create $block $master scan_en_partitions_buffer]
set line     [odb::dbNet_create $block scan_en_partitions]
lassign [$feed getLocation] x y
$driver setLocation $x $y
$driver setPlacementStatus PLACED
[$driver getFirstInput] connect $port_net
[$driver getFirstOutput] connect $line

set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm scan_en]
    if {$pin ne "NULL"} {
      $pin disconnect
      $pin connect $line
      incr moved
    }
  }
}
utl::info FLW 251 "$moved partition scan_en pins on their own line"

# ----------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------
# The clock is still ideal here, so only setup is repaired. Hold waits
# for the tree.
estimate_parasitics -placement
source [file join [file dirname [info script]] port_budgets.tcl]
repair_design
repair_timing -setup -repair_tns 100

detailed_placement
check_placement
estimate_parasitics -placement

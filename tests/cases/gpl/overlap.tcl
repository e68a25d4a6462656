# ======================================================================
# overlap.tcl: moves a data memory onto the write context memory
# ======================================================================

set block [ord::get_db_block]
set fixed [$block findInst u_wr_ctx.u_mem]
set moved [$block findInst u_data0.u_mem]
lassign [$fixed getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation $x [expr {$y + 1000}]
$moved setPlacementStatus LOCKED

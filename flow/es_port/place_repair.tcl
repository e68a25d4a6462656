# ======================================================================
# place_repair.tcl: setup repair after detailed placement
# ======================================================================

# The clock is still ideal here, so only setup is repaired. Hold waits
# for the tree, where the memories' 50 ps hold is met with real skew.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

detailed_placement
check_placement
estimate_parasitics -placement

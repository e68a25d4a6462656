# ======================================================================
# place_spares.tcl: placement repair, then the spare groups
# ======================================================================

# The grade places its spare groups as release 1.1's ECO placed them,
# on the same grid and with the same cells, so that later metal-only
# changes find them. Here they come before the clock tree and routing,
# with their inputs tied and their flops off the clock.
source [file join [file dirname [info script]] place_repair.tcl]
source [file join [file dirname [info script]] .. common eco.tcl]

set ::eco_added {}
set spare_groups [eco_spares 20.0 21.6 2.0]
detailed_placement
check_placement
utl::info FLW 311 "spares: $spare_groups groups, [llength $::eco_added] cells of [eco_area $::eco_added] um2, farthest row [format %.1f [eco_spare_reach 2.0]] um from a group"
estimate_parasitics -placement

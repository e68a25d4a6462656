# ======================================================================
# eco_route.tcl: incremental routing of an ECO'd layout
# ======================================================================

set_thread_count $::env(ECO_THREADS)
read_db $::env(ECO_PLACED)

# Nets that kept their wires stay as they are; the router loads them
# and routes the rest along new guides
set_routing_layers -signal $::env(ECO_LAYERS)
global_route -critical_nets_percentage 0
detailed_route -output_drc $::env(ECO_DRC_REPORT) -no_timing

check_placement
if {[check_wiring] > 0} {
  utl::error FLW 320 "the routed ECO has open or broken wiring"
}
write_db $::env(ECO_ROUTED)

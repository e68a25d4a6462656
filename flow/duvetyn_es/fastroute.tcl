# ======================================================================
# fastroute.tcl: global routing layers and capacity of the top
# ======================================================================

# The platform holds back a quarter of every gcell's tracks. In the band,
# dense with the free lists, single gcells then read one or two tracks
# over with free tracks left, and detailed routing closed them without a
# violation, so a fifth is held back here.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.20
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ======================================================================
# write_timing_view.tcl: Liberty view of a block at one corner
# ======================================================================

# Inputs from the environment: VIEW_DB, VIEW_LIBS (one corner's Liberty),
# VIEW_SDC, VIEW_SPEF (empty before routing), VIEW_TREE (1 once the clock
# tree is built), VIEW_NAME, VIEW_OUT.
# One corner alone is loaded: with several, every view takes the slow
# corner's clock-to-output and hides hold at the parent.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# After the tree, the SDC counts port budgets from its arrivals
set tree_built $::env(VIEW_TREE)
set ::clock_tree_built $tree_built

# The SDC has no set_driving_cell, which would otherwise add the driver
# of the clock port to every arc of the model.
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics
if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# The parent's tree supplies the source latency
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(VIEW_NAME) $::env(VIEW_OUT)
puts "timing view $::env(VIEW_NAME): [expr {$tree_built ? "propagated clock" : "ideal clock"}]"

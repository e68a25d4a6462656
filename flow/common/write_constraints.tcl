# ======================================================================
# write_constraints.tcl: constraints of one mode, resolved on a layout
# ======================================================================

# Inputs from the environment: CONSTRAINTS_LIBS, LAYOUT_DB,
# CONSTRAINTS_SPEF, CONSTRAINTS_SDC, MODE, LAYOUT_OUT.
# The SDC counts its port budgets from the mean clock arrival at the
# registers, so it is read behind the tree, with extracted parasitics,
# and written with the reference registers that it chose.
foreach lib $::env(CONSTRAINTS_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
read_spef $::env(CONSTRAINTS_SPEF)

set ::clock_tree_built 1
set ::MODE $::env(MODE)
read_sdc $::env(CONSTRAINTS_SDC)
write_sdc $::env(LAYOUT_OUT)

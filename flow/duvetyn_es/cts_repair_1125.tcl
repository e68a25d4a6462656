# ======================================================================
# cts_repair_1125.tcl: the grade's APB tree, then timing repair
# ======================================================================

source [file join [file dirname [info script]] apb_tree.tcl]
source [file join [file dirname [info script]] cts_repair.tcl]

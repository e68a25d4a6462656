# ======================================================================
# post_pdn.tcl: PLL ground joins, bump pins, then the signal pins
# ======================================================================

# Signal pins come after the grid, so that they keep off its straps.
source [file join [file dirname [info script]] pll_join.tcl]
source [file join [file dirname [info script]] bump_pins.tcl]
source [file join [file dirname [info script]] pins.tcl]

# ======================================================================
# supply.tcl: takes one scan flop off its VDD net
# ======================================================================

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}

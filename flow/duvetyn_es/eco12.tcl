# ======================================================================
# eco12.tcl: release 1.2 metal-only change of the top
# ======================================================================

source [file join [file dirname [info script]] .. common eco.tcl]
source [file join [file dirname [info script]] .. common eco_spares.tcl]

set_thread_count $::env(ECO_THREADS)
read_db $::env(ECO_START)

# ----------------------------------------------------------------------
# REVISION from 0x0101 to 0x0102
# ----------------------------------------------------------------------
# A bit that changes takes its read-data input off its own tie cell and
# onto a spare tie of the new value, the nearest free one. The old tie
# is left with its output open, as a spare.
set old_value 0x0101
set new_value 0x0102
set emptied {}
for {set bit 0} {$bit < 16} {incr bit} {
  set old_bit [expr {($old_value >> $bit) & 1}]
  set new_bit [expr {($new_value >> $bit) & 1}]
  if {$old_bit == $new_bit} {
    continue
  }
  set tie [expr {$old_bit ? "u_apb.u_revision.g_bit\\\[$bit\\\].g_high.u_tie" : "u_apb.u_revision.g_bit\\\[$bit\\\].g_low.u_tie"}]
  set old_net [pin_net $tie [expr {$old_bit ? "H" : "L"}]]
  set load eco_rdata_or$bit

  set spare [lindex [spare_group_near [inst_centre [eco_inst $load]] [expr {$new_bit ? "tiehi" : "tielo"}]] 0]
  if {$new_bit} {
    spare_join $spare H eco12_revision$bit
    spare_join $load A2 eco12_revision$bit
  } else {
    # A group's tie-low already holds its spares' inputs
    spare_join $load A2 [pin_net $spare L]
    lappend ::eco_used $spare
  }
  spare_release $tie [expr {$old_bit ? "H" : "L"}]
  lappend emptied $old_net
  utl::info FLW 333 "REVISION bit $bit: $load/A2 from $tie to $spare"
}

# ----------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------
set unrouted [eco_unroute_touched]
foreach name $emptied {
  set net [[eco_block] findNet $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
utl::info FLW 332 "[llength $::eco_joined] pins joined, $unrouted nets to route"
eco_write_joins $::env(ECO_REPORT_DIR)/joins.txt
eco_write_used $::env(ECO_REPORT_DIR)/spares_used.txt
write_db $::env(ECO_PLACED)

# ======================================================================
# eco.tcl: release 1.1 change of the routed top
# ======================================================================

source [file join [file dirname [info script]] .. common eco.tcl]

set_thread_count $::env(ECO_THREADS)
read_db $::env(ECO_START)
set block [eco_block]

set fillers [eco_filler_masters]
set saved_fillers [eco_save_fillers]
remove_fillers
set frozen [$block getInsts]

# An APB input as the logic sees it, behind its port buffer
proc apb_input {name} {
  set net [[[eco_block] findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          return [[$iterm getNet] getName]
        }
      }
    }
  }
  return [$net getName]
}

# ----------------------------------------------------------------------
# Read of REVISION in the setup phase
# ----------------------------------------------------------------------
# A read at 0x01C in the top's window answers at once, as a read of ID
# does: psel high, penable and pwrite low, paddr[15:2] = 0x007.
set psel    [apb_input apb_psel]
set penable [apb_input apb_penable]
set pwrite  [apb_input apb_pwrite]
for {set bit 2} {$bit < 16} {incr bit} {
  set paddr($bit) [apb_input "apb_paddr\[$bit\]"]
}

eco_cell eco_window_or   OR4x1_ASAP7_75t_R  A $paddr(15) B $paddr(14) C $paddr(13) D $paddr(12) Y eco_window_set
eco_cell eco_page_or     OR4x1_ASAP7_75t_R  A $paddr(11) B $paddr(10) C $paddr(9) D $paddr(8) Y eco_page_set
eco_cell eco_offset_or   OR5x1_ASAP7_75t_R  A $paddr(7) B $paddr(6) C $paddr(5) D $penable E $pwrite Y eco_offset_set
eco_cell eco_other_or    OR3x1_ASAP7_75t_R  A eco_window_set B eco_page_set C eco_offset_set Y eco_other
eco_cell eco_other_inv   INVx1_ASAP7_75t_R  A eco_other Y eco_clear
eco_cell eco_revision_at AND5x1_ASAP7_75t_R A $psel B $paddr(4) C $paddr(3) D $paddr(2) E eco_clear Y eco_read_revision
eco_cell eco_read_inv    INVx1_ASAP7_75t_R  A eco_read_revision Y eco_no_revision

# ----------------------------------------------------------------------
# Revision bits, one tie cell each, into the read data
# ----------------------------------------------------------------------
# Named as synthesis names the RTL's es_revision cells
set revision 0x0101
for {set bit 0} {$bit < 16} {incr bit} {
  if {($revision >> $bit) & 1} {
    eco_cell "u_apb.u_revision.g_bit\\\[$bit\\\].g_high.u_tie" TIEHIx1_ASAP7_75t_R H eco_revision$bit
  } else {
    eco_cell "u_apb.u_revision.g_bit\\\[$bit\\\].g_low.u_tie" TIELOx1_ASAP7_75t_R L eco_revision$bit
  }
  set rdata_old [eco_move_input "u_apb.rdata_q\\\[$bit\\\]\$_DFFE_PP_" D eco_rdata_d$bit]
  eco_cell eco_rdata_or$bit AO21x1_ASAP7_75t_R A1 eco_read_revision A2 eco_revision$bit B $rdata_old Y eco_rdata_d$bit
}

# The read completes without an error; a write still gets one
set error_old [eco_move_input {u_apb.slverr_q$_SDFFE_PP0P_} D eco_slverr_d]
eco_cell eco_slverr_and AND2x2_ASAP7_75t_R A $error_old B eco_no_revision Y eco_slverr_d

set change $::eco_added
utl::info FLW 310 "change: [llength $change] cells"

# ----------------------------------------------------------------------
# Placement and timing of the change
# ----------------------------------------------------------------------
eco_seed_locations $change
eco_lock_frozen $frozen LOCKED
detailed_placement
eco_lock_frozen $frozen PLACED

foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_spef $::env(ECO_SPEF)
report_worst_slack -max -digits 1

eco_repair $frozen
utl::info FLW 315 "[eco_vt_swap 45.0 [eco_new_instances $frozen]] cells on lengthened 1.0 paths given their SLVT twins"
set change [eco_new_instances $frozen]
eco_touch_new $change
eco_lock_frozen $frozen LOCKED
detailed_placement
eco_lock_frozen $frozen PLACED
utl::info FLW 314 "change after repair: [llength $change] cells of [eco_area $change] um2"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------
set ::eco_added {}
set groups [eco_spares 20.0 21.6 2.0]
eco_lock_frozen $frozen LOCKED
foreach name $change {
  [eco_inst $name] setPlacementStatus LOCKED
}
detailed_placement
eco_lock_frozen $frozen PLACED
foreach name $change {
  [eco_inst $name] setPlacementStatus PLACED
}
set spares $::eco_added
utl::info FLW 311 "spares: $groups groups, [llength $spares] cells of [eco_area $spares] um2, farthest row [format %.1f [eco_spare_reach 4.0]] um from a group"

set restored [eco_restore_fillers $saved_fillers [concat $change $spares]]
utl::info FLW 313 "fillers: $restored of [llength $saved_fillers] kept"
filler_placement -prefix ECO_FILLER_ $fillers
check_placement
global_connect
utl::info FLW 312 "[eco_unroute_touched] nets to route again"

eco_write_cells $change $::env(ECO_REPORT_DIR)/change.txt
eco_write_cells $spares $::env(ECO_REPORT_DIR)/spares.txt
set swapped [open $::env(ECO_REPORT_DIR)/swapped.txt w]
puts $swapped [join $::eco_swapped \n]
close $swapped

write_db $::env(ECO_PLACED)

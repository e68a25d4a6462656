# ======================================================================
# eco12.tcl: release 1.2 metal-only change of the partition
# ======================================================================

source [file join [file dirname [info script]] .. common eco.tcl]
source [file join [file dirname [info script]] .. common eco_spares.tcl]

set_thread_count $::env(ECO_THREADS)
read_db $::env(ECO_START)

# Nets found by their function in the release 1.1 netlist
source $::env(ECO_NETS)

# ----------------------------------------------------------------------
# Spare group
# ----------------------------------------------------------------------
# The new carry feeds the take decision, the path with the least slack,
# so the group nearest that gate serves.
lassign [lindex $eco_carry_loads 0] take_inst take_pin
lassign [spare_group_near [inst_centre [eco_inst $take_inst]] {ao21 nor nor inv tiehi}] and_or phase_nor carry_nor inverter high
set near [inst_centre [eco_inst $and_or]]

# ----------------------------------------------------------------------
# Read carry
# ----------------------------------------------------------------------
# The resizing channel in phase 9 is the NOR of (not resizing in phases
# 7 to 9) and (resizing in phases 6 to 8). The read carry is the OR of it,
# the increment's top bit and the carry out of the lower 16 bits. The
# early terms are joined first, so that the late carry passes only the
# OR input of an AND-OR, in place of the XOR that it passed before.
spare_join $phase_nor A [nearest_net $eco_nets(resize_shrink_n) $near]
spare_join $phase_nor B [nearest_net $eco_nets(resize_rate_enable) $near]
spare_join $phase_nor Y eco12_unlink

spare_join $carry_nor A [nearest_net $eco_nets(increment_top) $near]
spare_join $carry_nor B eco12_unlink
spare_join $carry_nor Y eco12_no_early_carry

spare_join $inverter A eco12_no_early_carry
spare_join $inverter Y eco12_early_carry

spare_join $high   H  eco12_high
spare_join $and_or A1 eco12_early_carry
spare_join $and_or A2 eco12_high
spare_join $and_or B  [nearest_net $eco_nets(low_carry) $near]
spare_join $and_or Y  eco12_read_carry

# The underflow's load stays on the accumulator's own carry
foreach load $eco_carry_loads {
  spare_join {*}$load eco12_read_carry
}

# ----------------------------------------------------------------------
# Removal held until the first grant after the switch
# ----------------------------------------------------------------------
# The flag is a spare flop on the clock leaf, scan enable and chain of
# the nearest grant-path or resize register, which are on the ungated
# clock. Its next state is (phase 8, or set and no grant of the resizing
# channel in G3), out of reset; SDFH has QN alone, so the flag is read
# inverted.
set shrink_flop "u_wr_path.w3_resize\$_DFF_P_"
lassign [spare_group_near [inst_centre [eco_inst $shrink_flop]] {flop oa21 nor nor}] flag flag_or clear_nor hold_nor
set flag_point [inst_centre [eco_inst $flag]]

set neighbour ""
foreach inst [[eco_block] getInsts] {
  if {![regexp {^u_(rd_path|wr_path|resize)\.} [$inst getName]] || [[$inst getMaster] getName] ni {SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL}} {
    continue
  }
  set here [distance $flag_point [inst_centre $inst]]
  if {$neighbour eq "" || $here < $neighbour_distance} {
    set neighbour [$inst getName]
    set neighbour_distance $here
  }
}
utl::info FLW 334 "flag $flag joins the clock, scan enable and chain of $neighbour"

spare_join $flag CLK [pin_net $neighbour CLK]
spare_join $flag SE  [pin_net $neighbour SE]
spare_join $flag SI  [pin_net $neighbour SI]
spare_join $neighbour SI eco12_unlink_wait_n
spare_join $flag QN  eco12_unlink_wait_n
spare_join $flag D   eco12_unlink_wait_next

lassign [spare_group_near $flag_point {nor}] ready_nor
spare_join $ready_nor A [nearest_net $eco_nets(phase_8_or_9_n) $flag_point]
spare_join $ready_nor B [nearest_net $eco_nets(phase_bit_0) $flag_point]
spare_join $ready_nor Y eco12_shrink_ready

spare_join $clear_nor A [nearest_net $eco_nets(grant_valid_n) $flag_point]
spare_join $clear_nor B [nearest_net $eco_nets(grant_resize_n) $flag_point]
spare_join $clear_nor Y eco12_unlink_grant

spare_join $hold_nor A eco12_unlink_wait_n
spare_join $hold_nor B eco12_unlink_grant
spare_join $hold_nor Y eco12_unlink_hold

# The reset register's QN is the reset, active high; the OR-AND takes
# the inverse from the nearest inverting stage of its buffer tree
spare_join $flag_or A1 eco12_shrink_ready
spare_join $flag_or A2 eco12_unlink_hold
spare_join $flag_or B  [tree_net_near [pin_net {reset_n$_DFF_PN0_} QN] $flag_point 1]
spare_join $flag_or Y  eco12_unlink_wait_next

# W3 sees no match with the resizing channel while the flag is set. The
# AND-OR's OR input stays on its group's tie-low.
lassign [spare_group_near [inst_centre [eco_inst $shrink_flop]] {ao21}] match_and
set match_d [pin_net $shrink_flop D]
spare_join $match_and A1 $match_d
spare_join $match_and A2 eco12_unlink_wait_n
spare_join $match_and Y  eco12_resize_match
spare_join $shrink_flop D eco12_resize_match

# ----------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------
set unrouted [eco_unroute_touched]
utl::info FLW 332 "spares $and_or $phase_nor $carry_nor $inverter $high $flag $flag_or $clear_nor $hold_nor $ready_nor $match_and; [llength $::eco_joined] pins joined, $unrouted nets to route"
eco_write_joins $::env(ECO_REPORT_DIR)/joins.txt
eco_write_used $::env(ECO_REPORT_DIR)/spares_used.txt
write_db $::env(ECO_PLACED)

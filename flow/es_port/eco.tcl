# ======================================================================
# eco.tcl: release 1.1 change of the routed partition
# ======================================================================

source [file join [file dirname [info script]] .. common eco.tcl]

set_thread_count $::env(ECO_THREADS)
read_db $::env(ECO_START)
set block [eco_block]

set fillers [eco_filler_masters]
set saved_fillers [eco_save_fillers]
remove_fillers
set frozen [$block getInsts]

# ----------------------------------------------------------------------
# Registers of 1.0 that the change reads
# ----------------------------------------------------------------------
# Each name is the register's flop; its QN net carries the inverse.
set cfg u_cfg
set reset_q      [pin_net {reset_n$_DFF_PN0_} QN]
set frame_n      [pin_net "$cfg.frame_start\$_SDFF_PP0_" QN]
set word_valid_n [pin_net {u_wr_path.w2_valid$_SDFF_PP0_} QN]
for {set bit 0} {$bit < 7} {incr bit} {
  set slot_n($bit) [pin_net "u_wr_path.w2_slot\\\[$bit\\\]\$_DFF_P_" QN]
}
for {set bit 0} {$bit < 10} {incr bit} {
  set address_b_n($bit) [pin_net "$cfg.address_b\\\[$bit\\\]\$_DFF_P_" QN]
  set address_a_n($bit) [pin_net "$cfg.address_a\\\[$bit\\\]\$_DFF_P_" QN]
}
set request_b_n  [pin_net "$cfg.request_b\$_SDFF_PP0_" QN]
set error_b_n    [pin_net "$cfg.error_b\$_DFF_P_" QN]
set write_b_n    [pin_net "$cfg.write_b\$_DFF_P_" QN]
set data_6_n     [pin_net "$cfg.data_b\\\[6\\\]\$_DFF_P_" QN]

# ----------------------------------------------------------------------
# New registers
# ----------------------------------------------------------------------
# Named as synthesis names them in the patched RTL
set status_flop  "$cfg.irq_status\\\[6\\\]\$_SDFF_PP0_"
set enable_flop  "$cfg.irq_enable\\\[6\\\]\$_SDFFE_PP0P_"
set count_flops  {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend count_flops "$cfg.mf_slip_count\\\[$bit\\\]\$_SDFF_PP0_"
}
set new_flops [concat [list $status_flop $enable_flop] $count_flops]

eco_cell $status_flop SDFHx1_ASAP7_75t_R D eco_status_d QN eco_status_n
eco_cell $enable_flop SDFHx1_ASAP7_75t_R D eco_enable_d QN eco_enable_n
for {set bit 0} {$bit < 16} {incr bit} {
  eco_cell [lindex $count_flops $bit] SDFHx1_ASAP7_75t_R D eco_count_d$bit QN eco_count_n$bit
}

# ----------------------------------------------------------------------
# Reset and access strobes
# ----------------------------------------------------------------------
eco_cell eco_reset_inv     INVx1_ASAP7_75t_R  A $reset_q Y eco_reset_n

eco_cell eco_request_inv   INVx1_ASAP7_75t_R  A $request_b_n Y eco_request
eco_cell eco_write_inv     INVx1_ASAP7_75t_R  A $write_b_n Y eco_write
eco_cell eco_read_and      AND3x1_ASAP7_75t_R A eco_request B $error_b_n C $write_b_n Y eco_read
eco_cell eco_store_and     AND3x1_ASAP7_75t_R A eco_request B $error_b_n C eco_write Y eco_store

# ----------------------------------------------------------------------
# Address decode of access stage B
# ----------------------------------------------------------------------
# 0xC2C, 0xC08 and 0xC0C share bits [9:4] of the word address
eco_cell eco_b_high_nor    NOR2x1_ASAP7_75t_R A $address_b_n(9) B $address_b_n(8) Y eco_b_high_ones
eco_cell eco_b_high_and    AND4x1_ASAP7_75t_R A $address_b_n(7) B $address_b_n(6) C $address_b_n(5) D $address_b_n(4) \
                                              Y eco_b_high_zeros
eco_cell eco_b_inv0        INVx1_ASAP7_75t_R  A $address_b_n(0) Y eco_b0
eco_cell eco_b_inv1        INVx1_ASAP7_75t_R  A $address_b_n(1) Y eco_b1
eco_cell eco_b_inv3        INVx1_ASAP7_75t_R  A $address_b_n(3) Y eco_b3
eco_cell eco_b_high        AND2x2_ASAP7_75t_R A eco_b_high_ones B eco_b_high_zeros Y eco_b_high
eco_cell eco_dec_count     AND5x1_ASAP7_75t_R A eco_b_high B eco_b3 C $address_b_n(2) D eco_b1 E eco_b0 Y eco_at_count
eco_cell eco_dec_status    AND5x1_ASAP7_75t_R A eco_b_high B $address_b_n(3) C $address_b_n(2) D eco_b1 E $address_b_n(0) \
                                              Y eco_at_status
eco_cell eco_dec_enable    AND5x1_ASAP7_75t_R A eco_b_high B $address_b_n(3) C $address_b_n(2) D eco_b1 E eco_b0 \
                                              Y eco_at_enable

# ----------------------------------------------------------------------
# Slip
# ----------------------------------------------------------------------
eco_cell eco_slot_low      AND4x1_ASAP7_75t_R A $slot_n(0) B $slot_n(1) C $slot_n(2) D $slot_n(3) Y eco_slot_low_zero
eco_cell eco_slot_high     AND3x1_ASAP7_75t_R A $slot_n(4) B $slot_n(5) C $slot_n(6) Y eco_slot_high_zero
eco_cell eco_slot_zero     AND2x2_ASAP7_75t_R A eco_slot_low_zero B eco_slot_high_zero Y eco_slot_zero
eco_cell eco_slip_nor      NOR3x1_ASAP7_75t_R A $frame_n B $word_valid_n C eco_slot_zero Y eco_slip

# ----------------------------------------------------------------------
# MF_SLIP and its enable
# ----------------------------------------------------------------------
eco_cell eco_data6_inv     INVx1_ASAP7_75t_R  A $data_6_n Y eco_data6
eco_cell eco_status_clear  AND3x1_ASAP7_75t_R A eco_store B eco_at_status C eco_data6 Y eco_status_clear
eco_cell eco_status_keep   NOR2x1_ASAP7_75t_R A eco_status_n B eco_status_clear Y eco_status_keep
eco_cell eco_status_next   OA21x2_ASAP7_75t_R A1 eco_slip A2 eco_status_keep B eco_reset_n Y eco_status_d

eco_cell eco_enable_write  AND2x2_ASAP7_75t_R A eco_store B eco_at_enable Y eco_enable_write
eco_cell eco_enable_hold   INVx1_ASAP7_75t_R  A eco_enable_write Y eco_enable_hold
eco_cell eco_enable_inv    INVx1_ASAP7_75t_R  A eco_enable_n Y eco_enable
eco_cell eco_enable_mux    AO22x1_ASAP7_75t_R A1 eco_enable_write A2 eco_data6 B1 eco_enable_hold B2 eco_enable \
                                              Y eco_enable_next
eco_cell eco_enable_reset  AND2x2_ASAP7_75t_R A eco_enable_next B eco_reset_n Y eco_enable_d

# irq gains the term of bit 6
eco_cell eco_status_inv    INVx1_ASAP7_75t_R  A eco_status_n Y eco_status
eco_cell eco_irq_term      AND3x1_ASAP7_75t_R A eco_status B eco_enable C eco_reset_n Y eco_irq_term
set irq_old [eco_move_input "$cfg.irq\$_SDFF_PP0_" D eco_irq_d]
eco_cell eco_irq_or        OR2x2_ASAP7_75t_R  A $irq_old B eco_irq_term Y eco_irq_d

# ----------------------------------------------------------------------
# MF_SLIP_COUNT: saturating count, cleared by a write
# ----------------------------------------------------------------------
eco_cell eco_count_clear   AND2x2_ASAP7_75t_R A eco_store B eco_at_count Y eco_count_clear
eco_cell eco_count_keep    INVx1_ASAP7_75t_R  A eco_count_clear Y eco_count_keep
for {set bit 0} {$bit < 16} {incr bit} {
  eco_cell eco_count_inv$bit INVx1_ASAP7_75t_R A eco_count_n$bit Y eco_count$bit
}

# The carries look ahead over groups of four bits, so that the slip
# passes two gates to any bit
for {set group 0} {$group < 4} {incr group} {
  set base [expr {4 * $group}]
  set b0 eco_count$base
  set b1 eco_count[expr {$base + 1}]
  set b2 eco_count[expr {$base + 2}]
  set b3 eco_count[expr {$base + 3}]
  eco_cell eco_ones2_$group AND2x2_ASAP7_75t_R A $b0 B $b1 Y eco_ones2_$group
  eco_cell eco_ones3_$group AND3x1_ASAP7_75t_R A $b0 B $b1 C $b2 Y eco_ones3_$group
  eco_cell eco_ones4_$group AND4x1_ASAP7_75t_R A $b0 B $b1 C $b2 D $b3 Y eco_ones4_$group
}
eco_cell eco_groups2       AND2x2_ASAP7_75t_R A eco_ones4_0 B eco_ones4_1 Y eco_groups2
eco_cell eco_groups3       AND3x1_ASAP7_75t_R A eco_ones4_0 B eco_ones4_1 C eco_ones4_2 Y eco_groups3
eco_cell eco_count_below   NAND2x1_ASAP7_75t_R A eco_groups3 B eco_ones4_3 Y eco_count_below
eco_cell eco_carry0        AND2x2_ASAP7_75t_R A eco_slip B eco_count_below Y eco_carry0

# Bits below bit N of its group, and the whole groups below it
set lower_groups {"" eco_ones4_0 eco_groups2 eco_groups3}
for {set bit 1} {$bit < 16} {incr bit} {
  set group [expr {$bit / 4}]
  set within [expr {$bit % 4}]
  set inside [lindex {"" eco_count eco_ones2_ eco_ones3_} $within]
  if {$within == 1} {
    set inside eco_count[expr {4 * $group}]
  } elseif {$within > 1} {
    set inside $inside$group
  }
  set below [lindex $lower_groups $group]
  if {$within == 0} {
    eco_cell eco_carry_and$bit AND2x2_ASAP7_75t_R A eco_carry0 B $below Y eco_carry$bit
  } elseif {$group == 0} {
    eco_cell eco_carry_and$bit AND2x2_ASAP7_75t_R A eco_carry0 B $inside Y eco_carry$bit
  } else {
    eco_cell eco_carry_and$bit AND3x1_ASAP7_75t_R A eco_carry0 B $below C $inside Y eco_carry$bit
  }
}

for {set bit 0} {$bit < 16} {incr bit} {
  eco_cell eco_count_sum$bit XNOR2x1_ASAP7_75t_R A eco_count_n$bit B eco_carry$bit Y eco_count_sum$bit
  if {$bit == 0} {
    # A clear in the cycle of a slip leaves 1
    eco_cell eco_count_mux0   AO22x1_ASAP7_75t_R   A1 eco_count_clear A2 eco_slip B1 eco_count_keep B2 eco_count_sum0 \
                                                   Y eco_count_next0
    eco_cell eco_count_reset0 AND2x2_ASAP7_75t_R   A eco_count_next0 B eco_reset_n Y eco_count_d0
  } else {
    eco_cell eco_count_next$bit AND3x1_ASAP7_75t_R A eco_count_sum$bit B eco_count_keep C eco_reset_n Y eco_count_d$bit
  }
}

# ----------------------------------------------------------------------
# Read data
# ----------------------------------------------------------------------
eco_cell eco_read_count    AND2x2_ASAP7_75t_R A eco_read B eco_at_count Y eco_read_count
eco_cell eco_read_status   AND2x2_ASAP7_75t_R A eco_read B eco_at_status Y eco_read_status
eco_cell eco_read_enable   AND2x2_ASAP7_75t_R A eco_read B eco_at_enable Y eco_read_enable
for {set bit 0} {$bit < 16} {incr bit} {
  set rdata_old [eco_move_input "$cfg.cfg_rdata\\\[$bit\\\]\$_SDFF_PP0_" D eco_rdata_d$bit]
  if {$bit == 6} {
    eco_cell eco_rdata_terms6 AO222x2_ASAP7_75t_R A1 eco_read_count A2 eco_count6 B1 eco_read_status B2 eco_status \
                                                  C1 eco_read_enable C2 eco_enable Y eco_rdata_new6
    eco_cell eco_rdata_or6    OR2x2_ASAP7_75t_R   A $rdata_old B eco_rdata_new6 Y eco_rdata_d6
  } else {
    eco_cell eco_rdata_or$bit AO21x1_ASAP7_75t_R  A1 eco_read_count A2 eco_count$bit B $rdata_old Y eco_rdata_d$bit
  }
}

# ----------------------------------------------------------------------
# Access error: 0xC2C is mapped, and writable
# ----------------------------------------------------------------------
eco_cell eco_a_ones        OR5x1_ASAP7_75t_R  A $address_a_n(9) B $address_a_n(8) C $address_a_n(3) D $address_a_n(1) \
                                              E $address_a_n(0) Y eco_a_not_ones
eco_cell eco_a_zeros       AND5x1_ASAP7_75t_R A $address_a_n(7) B $address_a_n(6) C $address_a_n(5) D $address_a_n(4) \
                                              E $address_a_n(2) Y eco_a_zeros
eco_cell eco_a_zeros_inv   INVx1_ASAP7_75t_R  A eco_a_zeros Y eco_a_not_zeros
set error_old [eco_move_input "$cfg.error_b\$_DFF_P_" D eco_error_d]
eco_cell eco_error_and     OA21x2_ASAP7_75t_R A1 eco_a_not_ones A2 eco_a_not_zeros B $error_old Y eco_error_d

set change_cells [llength $::eco_added]
utl::info FLW 310 "change: $change_cells cells, [llength $new_flops] of them flops"

# ----------------------------------------------------------------------
# Placement of the change
# ----------------------------------------------------------------------
set change $::eco_added
eco_seed_locations $change
eco_lock_frozen $frozen LOCKED
detailed_placement
eco_lock_frozen $frozen PLACED

# Clock leaf and scan chains beside the nearest 1.0 registers of the block
set neighbours {}
foreach inst $frozen {
  if {[string match "$cfg.*\$_*DFF*" [$inst getName]]} {
    lappend neighbours [$inst getName]
  }
}
set clock_buffer [eco_clock $new_flops $neighbours]
set ::eco_added {}

# Half of the new flops into each chain, in front of the chain's flop
# nearest to them, so that the chains stay equal
set first_half  [lrange $new_flops 0 8]
set second_half [lrange $new_flops 9 end]
eco_stitch [eco_nearest $first_half [eco_chain {scan_in[0]}]] $first_half
eco_stitch [eco_nearest $second_half [eco_chain {scan_in[1]}]] $second_half
set links $::eco_added
eco_seed_locations $links
eco_lock_frozen $frozen LOCKED
foreach name $change {
  [eco_inst $name] setPlacementStatus LOCKED
}
detailed_placement
eco_lock_frozen $frozen PLACED
foreach name $change {
  [eco_inst $name] setPlacementStatus PLACED
}

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------
# Setup at the slow corner alone, as the sign-off reports time it;
# hold is judged on the routed layout at both corners
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# The 1.0 nets keep their extracted parasitics, and new ones are
# estimated from the placement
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
set spare_cells [llength $::eco_added]
set spares $::eco_added
utl::info FLW 311 "spares: $groups groups, $spare_cells cells of [eco_area $spares] um2, farthest row [format %.1f [eco_spare_reach 2.0]] um from a group"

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

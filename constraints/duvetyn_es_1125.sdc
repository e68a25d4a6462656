# ======================================================================
# duvetyn_es_1125.sdc: top-level constraints of the 1.125 GHz grade, by mode
# ======================================================================

# Units are ps and fF. Sign-off names the mode, func or shift, in
# SIGNOFF_MODE or MODE. Without either, the layout flow gets the func
# clocks with scan_en and test_mode left free, so that shift paths are
# also repaired for hold.
set mode flow
foreach name {SIGNOFF_MODE MODE} {
  if {[info exists ::env($name)]} {
    set mode $::env($name)
  }
  if {[info exists ::$name]} {
    set mode [set ::$name]
  }
}

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# func: functional operation with scan and test logic held off
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# shift: scan shift, with the PLL bypassed and every reset held inactive
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# flow: test_mode is static in both modes (0 in func, 1 in shift), so no
# path starts at it. It is held at 0 here so that the layout does not
# spend repair on its fanout into every reset, while scan_en stays free
# for hold repair of the shift paths.
if {$mode eq "flow"} {
  set_case_analysis 0 [get_ports test_mode]
}

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

if {$mode eq "shift"} {
  create_clock -name ref_clk -period 10000 [get_ports ref_clk]
  create_generated_clock -name core_clk -source [get_ports ref_clk] \
    -divide_by 1 [get_pins u_pll/clk_out]
} else {
  # The clock defined on u_pll/clk_out stops ref_clk there, so the PLL's
  # bypass arc only gives the tree its input slew. With the arc disabled
  # instead, the sign-off timer gave the whole tree neither delay nor slew.
  create_clock -name ref_clk  -period 6400 [get_ports ref_clk]
  create_clock -name core_clk -period 888 [get_pins u_pll/clk_out]
}
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

set edge_inputs   [get_ports {ing* gnt* mf_start}]
set edge_outputs  [get_ports {egr*}]
set apb_inputs    [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs   [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set scan_outputs  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                               scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                               scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set top_scan_output [get_ports {scan_out[16]}]
set reset_inputs  [get_ports {rst_n apb_rst_n}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ----------------------------------------------------------------------
# Switch-core edge
# ----------------------------------------------------------------------

# Budgets count from the mean clock arrival at the edge registers, the
# same edge that edge_clk gives the switch core.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

set_input_delay  {*}$core_edge -max 350 $edge_inputs
set_input_delay  {*}$core_edge -min 0   $edge_inputs
set_output_delay {*}$core_edge -max 350 $edge_outputs
set_output_delay {*}$core_edge -min 0   $edge_outputs

# edge_clk carries the core clock out to the switch core's own edge
# registers. It is declared as a clock so that the port is a clock source
# rather than an untimed data output.
create_generated_clock -name edge_clk -source [get_pins u_pll/clk_out] \
  -divide_by 1 [get_ports edge_clk]

# ----------------------------------------------------------------------
# Test
# ----------------------------------------------------------------------

# The tester drives and samples the scan pins with 2 ns of the 10 ns
# shift period. Outside shift they are held to the edge budget, which
# also has the flow build a scan enable tree fast enough for any rate.
set test_inputs [get_ports {scan_in* scan_en test_mode}]
set test_budget 350
if {$mode eq "shift"} {
  set test_budget 2000
}

set_input_delay  {*}$core_edge -max $test_budget $test_inputs
set_input_delay  {*}$core_edge -min 0            $test_inputs
set_output_delay {*}$core_edge -max $test_budget $scan_outputs
set_output_delay {*}$core_edge -min 0            $scan_outputs

# In the flow's own mode scan_en is timed at the core period only so that
# its tree to the eight partitions is built fast. Sign-off holds it at 0
# in func and times it at 10 ns in shift, so the grade keeps the 1.0 GHz
# tree's bound: the external delay is shorter by the 112 ps that the
# period lost.
if {$mode eq "flow"} {
  set_input_delay {*}$core_edge -max [expr {$test_budget - 112}] [get_ports scan_en]
}

# ----------------------------------------------------------------------
# APB
# ----------------------------------------------------------------------

set apb_edge [at_mean_arrival apb_clk]

set_input_delay  {*}$apb_edge -max 4500 $apb_inputs
set_input_delay  {*}$apb_edge -min 0    $apb_inputs
set_output_delay {*}$apb_edge -max 4500 $apb_outputs
set_output_delay {*}$apb_edge -min 0    $apb_outputs

# The top's own chain ends on its flops of apb_clk, the port registers of
# scan_out[16], so that pin counts from their mean arrival, with the
# test budget of the mode.
set_output_delay {*}$apb_edge -max $test_budget $top_scan_output
set_output_delay {*}$apb_edge -min 0            $top_scan_output

# ----------------------------------------------------------------------
# Crossings between apb_clk and core_clk
# ----------------------------------------------------------------------

# In func, core_clk comes from the PLL and apb_clk from the bus master,
# so the two are asynchronous. In shift, core_clk is ref_clk through the
# PLL's bypass and the tester drives ref_clk and apb_clk together at
# 10 ns, so the two clocks are related there: every path between them,
# the top chain's step from its last core_clk flop to its first apb_clk
# flop among them, is timed for setup and hold as a path between
# synchronous clocks, and none of these exceptions applies.
if {$mode ne "shift"} {
  # The bridge holds address and data stable around a request toggle that
  # crosses through two synchronizer stages, so these paths need only reach
  # their flops within one period of the capturing clock. The flow's mode
  # has func's clocks and keeps these bounds for the layout's setup repair.
  set_max_delay 888 -from [get_clocks apb_clk] -to [get_clocks core_clk] -ignore_clock_latency

  # The acknowledge toggle and the status levels cross back through their
  # own synchronizers, within one period of apb_clk.
  set_max_delay 10000 -from [get_clocks core_clk] -to [get_clocks apb_clk] -ignore_clock_latency
}

# Hold between asynchronous clocks has no meaning in func, since the
# synchronizers take care of metastability on either way. The flow's mode
# repairs the layout for shift as well, so it times hold between the two
# clocks, whose rising edges it aligns at time 0 as the tester does.
if {$mode eq "func"} {
  set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
}

# ----------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------

# Both resets are asserted asynchronously into their reset synchronizers.
# Their arrival is bounded to one core period so that every synchronizer
# of a domain sees assertion in the same cycle.
set_max_delay 888 -from $reset_inputs -ignore_clock_latency

# Assertion is asynchronous and release is retimed by the synchronizers,
# so no hold relationship to any clock exists at the reset inputs.
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------
# PLL
# ----------------------------------------------------------------------

# lock is asynchronous to every clock and enters both domains through
# synchronizers. The bound keeps the wire short against one core period.
set_max_delay 888 -from [get_pins u_pll/lock] -ignore_clock_latency

# cfg and bypass change only while the core is held in reset, and the
# PLL takes 64 reference cycles to lock after a change, so one APB
# period is bound enough for these static pins.
set_max_delay 10000 -to [get_pins {u_pll/cfg[*] u_pll/bypass}] -ignore_clock_latency

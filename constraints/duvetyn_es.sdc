# ======================================================================
# duvetyn_es.sdc: top-level constraints by mode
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

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

if {$mode eq "shift"} {
  create_clock -name ref_clk -period 10000 [get_ports ref_clk]
  create_generated_clock -name core_clk -source [get_ports ref_clk] \
    -divide_by 1 [get_pins u_pll/clk_out]
} else {
  create_clock -name ref_clk  -period 6400 [get_ports ref_clk]
  create_clock -name core_clk -period 1000 [get_pins u_pll/clk_out]
}
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Outside shift the core clock is the PLL's own output. The bypass arc of
# the PLL model would also carry ref_clk onto every core register, so it
# is cut here and timed in the shift mode alone.
if {$mode ne "shift"} {
  set_disable_timing -from ref_clk -to clk_out [get_cells u_pll]
}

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
set scan_outputs  [get_ports {scan_out*}]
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

# ----------------------------------------------------------------------
# APB
# ----------------------------------------------------------------------

set apb_edge [at_mean_arrival apb_clk]

set_input_delay  {*}$apb_edge -max 4500 $apb_inputs
set_input_delay  {*}$apb_edge -min 0    $apb_inputs
set_output_delay {*}$apb_edge -max 4500 $apb_outputs
set_output_delay {*}$apb_edge -min 0    $apb_outputs

# ----------------------------------------------------------------------
# Crossings between apb_clk and core_clk
# ----------------------------------------------------------------------

# The bridge holds address and data stable around a request toggle that
# crosses through two synchronizer stages, so these paths need only reach
# their flops within one period of the capturing clock.
set_max_delay 1000 -from [get_clocks apb_clk] -to [get_clocks core_clk] -ignore_clock_latency
set_max_delay 10000 -from [get_clocks core_clk] -to [get_clocks apb_clk] -ignore_clock_latency

# Hold between unrelated clocks has no meaning; the synchronizers take
# care of metastability.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# ----------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------

# Both resets are asserted asynchronously into their reset synchronizers.
# Their arrival is bounded to one core period so that every synchronizer
# of a domain sees assertion in the same cycle.
set_max_delay 1000 -from $reset_inputs -ignore_clock_latency

# Assertion is asynchronous and release is retimed by the synchronizers,
# so no hold relationship to any clock exists at these inputs.
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------
# PLL
# ----------------------------------------------------------------------

# lock is asynchronous to every clock and enters both domains through
# synchronizers. The bound keeps the wire short against one core period.
set_max_delay 1000 -from [get_pins u_pll/lock] -ignore_clock_latency

# cfg and bypass change only while the core is held in reset, and the
# PLL takes 64 reference cycles to lock after a change. One APB period
# bounds them.
set_max_delay 10000 -to [get_pins {u_pll/cfg[*] u_pll/bypass}] -ignore_clock_latency

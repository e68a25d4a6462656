# ======================================================================
# es_port_1125.sdc: partition constraints of the 1.125 GHz grade, modes
# func, shift and flow
# ======================================================================

# Times are in ps and loads in fF, the units of the cell Liberty. Sign-off
# sets MODE to func or shift. The layout flow leaves it unset and runs
# with scan_en and test_mode free, so that shift paths get hold repair.
if {[info exists MODE]} {
  set mode $MODE
} elseif {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
} else {
  set mode flow
}

# ----------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------
set core_period [dict get {func 888 shift 10000 flow 888} $mode]

create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memory has a typical view alone, so its cells take 10% either way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------
# Functional mode: scan shift off and test mode off
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Shift mode: every scan flop takes its scan input, clock gates open
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------
# Switch-core words, grants and the multiframe start, retimed at the top
set edge_inputs  [get_ports {ing_valid ing_slot* ing_data* gnt_valid gnt_slot* mf_start}]
set edge_outputs [get_ports {egr_valid egr_data*}]

# Reset, map switch, configuration bus and segment interface from the
# top's centre column
set control_inputs [get_ports {
  rst_n map_arm cfg_req cfg_write cfg_addr* cfg_wdata* seg_empty seg_gnt seg_gnt_id*
}]
set control_outputs [get_ports {
  map_ready irq cfg_ack cfg_err cfg_rdata* seg_req seg_ret seg_ret_id*
}]

# Scan
set scan_inputs   [get_ports {scan_in*}]
set test_controls [get_ports {scan_en test_mode}]
set test_inputs   [get_ports {scan_en test_mode scan_in*}]
set test_outputs  [get_ports {scan_out*}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $edge_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $control_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $test_inputs
set_load 4 $edge_outputs
set_load 4 $control_outputs
set_load 4 $test_outputs

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------
# Every signal port is registered on both sides of the partition's edge,
# and the 0.888 ns cycle is split between the top and the partition,
# counted from the mean clock arrival at the port registers. On the
# switch-core edge the top keeps its 1.0 GHz budgets, and the partition
# takes the 112 ps less. On the centre column the top gives up 100 ps of
# the control inputs, 35 ps of the control outputs and 30 ps of the scan
# inputs, where its wires had over 130 ps to spare at global routing. At
# 650 ps the control inputs' setup left no room for their fast-corner
# hold buffers (seg_gnt_id passes a mux before its register).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Switch-core edge
set_input_delay  {*}$outside -max 500 $edge_inputs
set_input_delay  {*}$outside -min 0   $edge_inputs
set_output_delay {*}$outside -max 550 $edge_outputs
set_output_delay {*}$outside -min -15 $edge_outputs

# Centre column
set_input_delay  {*}$outside -max 600 $control_inputs
set_input_delay  {*}$outside -min 0   $control_inputs
set_output_delay {*}$outside -max 590 $control_outputs
set_output_delay {*}$outside -min -20 $control_outputs

# Scan ports come from the tester at the shift rate. Outside shift they
# keep a core budget, because the flops' scan inputs are timed in every
# mode. The top drives them harder than the BUFx2 assumed here, which
# speeds the first cells inside, so the top guarantees 10 ps early. scan_en keeps half the cycle in the flow, which builds its tree
# to every scan flop and clock gate fast enough for any shift rate.
set scan_input_budget   [dict get {func 640 shift 2500 flow 640} $mode]
set test_control_budget [dict get {func 500 shift 2500 flow 500} $mode]
set test_output_budget  [dict get {func 660 shift 2500 flow 660} $mode]

set_input_delay  {*}$outside -max $scan_input_budget   $scan_inputs
set_input_delay  {*}$outside -max $test_control_budget $test_controls
set_input_delay  {*}$outside -min 10                   $test_inputs
set_output_delay {*}$outside -max $test_output_budget  $test_outputs
set_output_delay {*}$outside -min -15                  $test_outputs

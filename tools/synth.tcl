# ======================================================================
# synth.tcl: gatesyn synthesis of one level, from make
# ======================================================================

# Every setting comes from the environment that tools/synth.mk exports.
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  return $default
}

set top        [setting SYNTH_TOP]
set out_dir    [setting SYNTH_OUT]
set netlist    $out_dir/$top.v
set reports    $out_dir/reports
set stages     $out_dir/stages
file mkdir $reports

set_thread_count [setting SYNTH_THREADS 1]

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------
# The first library sets the units (ps, fF), so the memory comes last.
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_LIBS] {*}[setting SYNTH_MACRO_LIBS]
read_lef {*}[setting SYNTH_LEFS]

set_tie_cells -high [setting SYNTH_TIE_HIGH] -low [setting SYNTH_TIE_LOW]

# ----------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------
# Registers keep their RTL names and polarity, so that sign-off can pair
# them with the RTL and the equivalence check can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set resets [setting SYNTH_RESETS]
if {$resets ne ""} {
  set_reset_inputs $resets
}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------
set read_options {}
foreach module [setting SYNTH_BLACKBOXES] {
  lappend read_options -blackbox $module
}
read_rtl -top $top -ignore_assertions {*}$read_options {*}[setting SYNTH_FILES]

read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# ----------------------------------------------------------------------
# Build and reports
# ----------------------------------------------------------------------
synthesize -stages $stages

report_results                     > $reports/results.txt
report_cell_usage                  > $reports/cells.txt
report_checks -path_count 20       > $reports/paths.txt
report_wns                         > $reports/wns.txt
report_tns                         > $reports/tns.txt
report_check_types -max_slew -max_capacitance -violators > $reports/electrical.txt

write_netlist $netlist

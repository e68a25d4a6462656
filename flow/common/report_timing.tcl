# ======================================================================
# report_timing.tcl: setup and hold of a placed layout
# ======================================================================

# Ideal clocks: before the tree is built, the SDC's clock is ideal and
# wires are estimated from placement.
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(TIMING_REPORT)
report_worst_slack -max -digits 1                          > $report
report_worst_slack -min -digits 1                         >> $report
report_tns -digits 1                                      >> $report
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

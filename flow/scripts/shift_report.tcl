source $::env(FLOW_DIR)/scripts/open.tcl

# Shift mode is timed in a session of its own, from the placed database.
load_stage 5_place.odb
read_constraints $::env(SDC_SHIFT)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

set report $stage_dir/reports/5_place_shift.rpt
utl::redirectFileBegin $report
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
utl::redirectFileEnd
puts [exec head -2 $report]

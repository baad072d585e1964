source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/scripts/corners.tcl

# Functional repair first, then shift hold in a session of its own, since each mode has its own constraints.
set mode $::env(REPAIR_MODE)
load_corners [dict get {func 6_1_ordered.odb shift 6_2_func.odb} $mode] {ss ff}
setup_clocked_timing $::env(SDC_[string toupper $mode])
setup_layers
estimate_parasitics -placement

# SETUP AT THE SLOW CORNER
if {$mode eq "func"} {
  repair_design
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN_PS) -repair_tns 100
}

# HOLD AT THE FAST CORNER
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN_PS) -max_buffer_percent 40

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies
save_stage [dict get {func 6_2_func.odb shift 6_cts.odb} $mode]

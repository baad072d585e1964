source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/scripts/corners.tcl

# A level that repairs after global routing loads the fast corner too, for hold.
set repair [expr {[env_list GROUTE_REPAIR] eq "1"}]
if {$repair} {
  load_corners 6_cts.odb {ss ff}
} else {
  load_stage 6_cts.odb
}
setup_clocked_timing $::env(SDC_FUNC)
setup_layers
set reports $stage_dir/reports
file mkdir $reports

# GLOBAL ROUTE
# Any overflow stops the stage here, ahead of detailed routing.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
global_route \
  -congestion_report_file $reports/7_congestion.rpt \
  -congestion_iterations 100 \
  -verbose
estimate_parasitics -global_routing

# REPAIR
# Long top wires first show their load here: scan links across the strip, port nets and the
# crossbar's bank reads. Slew, setup at the slow corner and hold at the fast one are repaired on
# the global route's parasitics, and only the nets that the repair or legalization touched are rerouted.
if {$repair} {
  repair_design
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/7_congestion_repair.rpt
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN_PS) -repair_tns 100
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN_PS) -max_buffer_percent 40
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/7_congestion_repair.rpt
  estimate_parasitics -global_routing
  check_placement -verbose
  connect_supplies
}
report_stage 7_1_groute

# ANTENNAS
# The check runs only where the technology LEF has antenna rules. The kit's has none, and a check
# that can find nothing still takes minutes.
set antenna_layers 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    incr antenna_layers
  }
}
puts "layers with antenna rules: $antenna_layers"
if {$antenna_layers > 0} {
  set antennas [check_antennas -report_file $reports/7_antenna.rpt]
  if {[string is integer -strict $antennas] && $antennas > 0} {
    repair_antennas -iterations 5 -ratio_margin 30
    check_placement -verbose
  }
}

save_stage 7_1_groute.odb

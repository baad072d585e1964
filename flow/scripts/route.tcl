source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/scripts/corners.tcl

load_stage 6_cts.odb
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

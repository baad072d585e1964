source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/scripts/corners.tcl

# ROUTING OF THE ECO
# Global routing gives every net its guides again; detailed routing then keeps the existing wires and
# routes the nets that the ECO left without any.
load_stage 7_3_2_shift.odb
setup_clocked_timing $::env(SDC_FUNC)
setup_layers
file delete -force $stage_dir/reports/7_3_eco_drc.rpt
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "ECO: $unrouted signal nets without wires"
if {$unrouted > 0} {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
  global_route -congestion_iterations 100
  detailed_route \
    -output_drc $stage_dir/reports/7_3_eco_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
}
save_stage 7_3_eco.odb

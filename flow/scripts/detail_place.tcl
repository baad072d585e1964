source $::env(FLOW_DIR)/scripts/open.tcl

load_stage 4_gplace.odb
setup_timing
setup_layers
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design

# TIE CELLS
# With TIE_SPLIT every load of a constant gets a tie cell of its own beside it. At the top one tie
# cell drove three loads 400 um away.
if {[env_list TIE_SPLIT] eq "1"} {
  foreach {cell pin} [concat $::env(TIE_LOW) $::env(TIE_HIGH)] {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 1 $library/$cell/$pin
  }
}
detailed_placement
connect_supplies
save_stage 5_1_repair.odb

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN_PS) -repair_tns 100
detailed_placement
optimize_mirroring
connect_supplies
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage 5_place
lassign [count_flavours] cells slvt share
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
}
set metrics [open $stage_dir/reports/5_place.metrics w]
puts $metrics "instances [llength [$block getInsts]]"
puts $metrics "standard_cells $cells"
puts $metrics [format "slvt_share_pct %.1f" $share]
puts $metrics [format "core_area_um2 %.1f" $core_area]
puts $metrics [format "cell_area_um2 %.1f" $cell_area]
puts $metrics [format "utilization_pct %.1f" [expr {100.0 * $cell_area / $core_area}]]
puts $metrics [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $metrics [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $metrics
puts [exec cat $stage_dir/reports/5_place.metrics]
save_stage 5_place.odb

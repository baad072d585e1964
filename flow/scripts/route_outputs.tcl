source $::env(FLOW_DIR)/scripts/open.tcl

# The database and the DEF are written before extraction, which drops the router's patches.
load_stage final.odb
write_def $stage_dir/final.def.tmp
file rename -force $stage_dir/final.def.tmp $stage_dir/final.def
write_verilog $stage_dir/final.v.tmp
file rename -force $stage_dir/final.v.tmp $stage_dir/final.v

# PARASITICS
# The kit has one set of extraction rules, used at every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/final.spef.tmp
file rename -force $stage_dir/final.spef.tmp $stage_dir/final.spef

# ROUTED FIGURES
# Utilization counts cells, taps and macros over the core, leaving out fill.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set fill_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    set fill_area [expr {$fill_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# The router's own figures, from the last routing pass and its marker report. The ECO routes every
# net again, and the slew pass after it only the nets that it buffered, or nothing.
set passes [list 7_2_droute.log 7_route_drc.rpt]
if {$::env(ROUTE_ECO) == 1} {
  lappend passes 7_3_3_eco_route.log [expr {[info exists ::env(ECO_ROUTED_SLEW_MARGIN)] ? "7_3_3_route_drc.rpt" : "7_3_eco_drc.rpt"}]
  lappend passes 7_3_6_slew_route.log 7_3_eco_drc.rpt
}
foreach {log report} $passes {
  if {![file exists $stage_dir/logs/$log]} {
    continue
  }
  set handle [open $stage_dir/logs/$log]
  set lengths [regexp -all -inline {Total wire length = (\d+) um} [read $handle]]
  close $handle
  if {[llength $lengths] > 0} {
    set wire_length [lindex $lengths end]
    set drc_report $stage_dir/reports/$report
  }
}
if {![info exists wire_length]} {
  utl::error FLW 4 "no wire length in the routing logs"
}
set markers 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set markers [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
lassign [count_flavours] cells slvt share
set metrics [open $stage_dir/reports/7_route.metrics w]
puts $metrics "instances [llength [$block getInsts]]"
puts $metrics "standard_cells $cells"
puts $metrics [format "slvt_share_pct %.1f" $share]
puts $metrics [format "core_area_um2 %.1f" $core_area]
puts $metrics [format "cell_area_um2 %.1f" $cell_area]
puts $metrics [format "fill_area_um2 %.1f" $fill_area]
puts $metrics [format "utilization_pct %.1f" [expr {100.0 * $cell_area / $core_area}]]
puts $metrics [format "target_utilization_pct %s" $::env(CORE_UTILIZATION)]
puts $metrics "wire_length_um $wire_length"
puts $metrics "router_drc_markers $markers"
close $metrics
puts [exec cat $stage_dir/reports/7_route.metrics]

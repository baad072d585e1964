source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/scripts/corners.tcl

# SLEW ON THE ECO'S OWN WIRES
# The ECO judges slew on the wires that it found, and routing every net again afterwards moved single
# nets by up to 30% (five pins up to 352 ps at sign-off, none over 272 ps in the ECO). This pass reads
# the extraction of the rerouted block and buffers every net with a pin within ECO_ROUTED_SLEW_MARGIN
# percent of the limit at the slow corner. Only those nets are routed again, around the other wires.
load_corners 7_3_3_route.odb {ss}
setup_clocked_timing $::env(SDC_FUNC)
setup_layers
read_spef -corner ss $stage_dir/7_3_3_route.spef
set block [ord::get_db_block]

proc slack_ps {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

source $::env(FLOW_DIR)/scripts/slew_buffers.tcl
set slew_report $stage_dir/reports/7_3_5_slew.rpt
set library_limit $::env(ECO_SLEW_LIMIT_PS)
set_max_transition $library_limit [current_design]
set over [llength [slew_pins $slew_report]]
set search_limit [expr {$library_limit * (1.0 - $::env(ECO_ROUTED_SLEW_MARGIN) / 100.0)}]
set_max_transition $search_limit [current_design]
set pins [slew_pins $slew_report]
puts [format "Slew: %d pins over %.0f ps, %d over %.0f ps, setup %.1f ps" $over $library_limit [llength $pins] $search_limit [slack_ps]]

# BUFFERS
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -start_incremental
set buffers [buffer_far_loads $pins routed_slew]

# Only the new buffers move in legalization.
set new [dict create]
foreach buffer $buffers {
  dict set new [$buffer getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if {![dict exists $new [$inst getName]] && $status in {PLACED FIRM}} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst $status
  }
}
detailed_placement
foreach {inst status} $locked {
  $inst setPlacementStatus $status
}

# The net that fed the loads keeps only its driver's end, so its wires go.
set ripped 0
foreach buffer $buffers {
  foreach iterm [$buffer getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr ripped
    }
  }
}
global_route -end_incremental -congestion_report_file $stage_dir/reports/7_congestion_slew.rpt
check_placement -verbose
connect_supplies
puts "Slew: [llength $buffers] buffers, $ripped nets to route again"
save_stage 7_3_5_slew.odb

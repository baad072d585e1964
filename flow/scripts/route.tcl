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

# CLOCK LEGS
# The global router puts each leg of the partition clock trunk on whatever layers it finds free, and
# on the previous top it took M5 north and M7 south from the trunk's end, and M4 along both pin rows,
# where the detailed router then jogged the north one down to M2 eight times. The north engines came
# 20 ps after the south ones. So every run of a leg's guides longer than four cells is moved to
# CLOCK_LEG_LAYERS (across, then along), and the guides at its ends and pins get the full stack up to them.
if {[env_list CLOCK_LEG_NETS] ne ""} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  lassign [lmap name $::env(CLOCK_LEG_LAYERS) {$tech findLayer $name}] across along
  set top_level [$along getRoutingLevel]
  set gcell [expr {[lindex [[$block getGCellGrid] getGridX] 1] - [lindex [[$block getGCellGrid] getGridX] 0]}]
  foreach net [$block getNets] {
    if {![string match $::env(CLOCK_LEG_NETS) [$net getName]]} {
      continue
    }
    set kept {}
    set stacks [dict create]
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lassign $corners x0 y0 x1 y1
      set layer [$guide getLayer]
      set via [$guide getViaLayer]
      if {$x1 - $x0 > 4 * $gcell} {
        set layer $across
        set via $across
        dict set stacks [list $x0 $y0 [expr {$x0 + $gcell}] $y1] 1
        dict set stacks [list [expr {$x1 - $gcell}] $y0 $x1 $y1] 1
      } elseif {$y1 - $y0 > 4 * $gcell} {
        set layer $along
        set via $along
        dict set stacks [list $x0 $y0 $x1 [expr {$y0 + $gcell}]] 1
        dict set stacks [list $x0 [expr {$y1 - $gcell}] $x1 $y1] 1
      } else {
        dict set stacks $corners 1
      }
      lappend kept [list $layer $via $corners [$guide isConnectedToTerm]]
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    set present [dict create]
    foreach item $kept {
      lassign $item layer via corners term
      set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect {*}$corners] 0]
      $guide setIsConnectedToTerm $term
      dict set present [list [$layer getName] $corners] 1
    }
    dict for {corners unused} $stacks {
      for {set level 1} {$level <= $top_level} {incr level} {
        set layer [$tech findRoutingLayer $level]
        if {[dict exists $present [list [$layer getName] $corners]]} {
          continue
        }
        set via [expr {$level < $top_level ? [$tech findRoutingLayer [expr {$level + 1}]] : $layer}]
        odb::dbGuide_create $net $layer $via [odb::new_Rect {*}$corners] 0
      }
    }
    puts "[$net getName]: [llength [$net getGuides]] guides, long runs on $::env(CLOCK_LEG_LAYERS)"
  }
}

save_stage 7_1_groute.odb

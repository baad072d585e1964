source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/scripts/corners.tcl

# TIMING ECO ON THE ROUTED BLOCK
# One mode a session: functional setup at the slow corner and hold at the fast one, then shift hold.
# Timing comes from the routed block's extracted parasitics, read for each corner. New and changed
# cells are legalized, and every net whose pins were added, resized or moved loses its wires and gets
# new guides from an incremental global route in this same session. The global router keeps no
# record of a net that an earlier session created, so the guides cannot wait for the routing stage.
set mode $::env(ECO_MODE)
set input [dict get {func 7_2_droute.odb shift 7_3_1_func.odb} $mode]
set output [dict get {func 7_3_1_func.odb shift 7_3_2_shift.odb} $mode]
load_corners $input {ss ff}
setup_clocked_timing $::env(SDC_[string toupper $mode])
setup_layers
# Nets that a clock ECO added have no extracted parasitics, so they keep estimated ones.
proc read_parasitics {} {
  estimate_parasitics -placement
  foreach corner {ss ff} {
    read_spef -corner $corner $::stage_dir/7_2_droute.spef
  }
}
read_parasitics

proc slack_ps {min_max} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $state
}

set setup_before [slack_ps max]
set hold_before [slack_ps min]
puts [format "ECO %s before: setup %.1f ps, hold %.1f ps" $mode $setup_before $hold_before]
set before [cell_state]
set pins_before [net_pins]

# SURPLUS HOLD BUFFERS
# The tree stage repairs hold on estimated clock arrivals, and a path that has hold to spare once
# routed can still carry its buffers into a setup miss. A hold buffer on a path with less than
# ECO_SURPLUS_SETUP_PS of setup slack goes when the hold slack through it, less its own delay at the
# fast corner, keeps ECO_HOLD_SURPLUS_PS. The setup margin covers sign-off's port reference, which
# lay 13.4 ps later than the flow's on the previous top. At most ECO_SURPLUS_LIMIT buffers go.
# The one with the worst setup slack goes first, and timing is updated before the next.
proc surplus_hold_buffer {} {
  set worst {}
  foreach inst [get_cells hold*] {
    set inputs [get_pins -of_objects $inst -filter "direction == input"]
    set outputs [get_pins -of_objects $inst -filter "direction == output"]
    if {[llength $inputs] != 1 || [llength $outputs] != 1} {
      continue
    }
    set setup [get_property $outputs slack_max]
    if {![string is double -strict $setup] || $setup >= $::env(ECO_SURPLUS_SETUP_PS)} {
      continue
    }
    set delay [expr {[get_property $outputs arrival_min_rise] - [get_property $inputs arrival_min_rise]}]
    set spare [expr {[get_property $outputs slack_min] - $delay}]
    if {$spare >= $::env(ECO_HOLD_SURPLUS_PS) && ($worst eq "" || $setup < [lindex $worst 1])} {
      set worst [list [get_full_name $inst] $setup $delay $spare]
    }
  }
  return $worst
}

if {$mode eq "func" && [env_list ECO_HOLD_SURPLUS_PS] ne "" && $setup_before < $::env(ECO_SURPLUS_SETUP_PS)} {
  set removed 0
  while {$removed < $::env(ECO_SURPLUS_LIMIT)} {
    set found [surplus_hold_buffer]
    if {$found eq ""} {
      break
    }
    lassign $found name setup delay spare
    puts [format "ECO: %s removed, setup slack %.1f ps, %.1f ps at FF, hold slack through it %.1f ps" $name $setup $delay [expr {$spare + $delay}]]
    remove_buffers $name
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
      error "ECO: remove_buffers left $name in place"
    }
    incr removed
  }
  puts "ECO: $removed surplus hold buffers removed"
}

# INCREMENTAL GLOBAL ROUTE
# Removing a buffer while the incremental global route runs stops it (GRT-0703), since it cannot join
# the two nets' routes from the guides. The removals come first, and the nets that they joined are
# marked as changed by connecting one of their pins again.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -start_incremental
set block [ord::get_db_block]
dict for {name pins} [net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] ne $pins} {
    set iterm [lindex [[$block findNet $name] getITerms] 0]
    set net [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  }
}

# TIE CELLS
# Placement leaves one tie cell for all the loads of a constant, and at the top those can lie 400 um
# apart. Every load gets a tie cell of its own beside it.
if {$mode eq "func" && [env_list ECO_TIE_SPLIT] eq "1"} {
  foreach {cell pin} [concat $::env(TIE_LOW) $::env(TIE_HIGH)] {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 1 $library/$cell/$pin
  }
  # The repair commands refuse parasitics that an edit outside them left stale (EST-0104).
  read_parasitics
}

# SLEW AND LOAD
# Top nets that go round a partition are longer than the placement estimate that repaired them.
if {$mode eq "func" && [env_list ECO_REPAIR_DESIGN] eq "1"} {
  repair_design
}

# SLEW ON THE EXTRACTED WIRES
# repair_design judges a routed net on its own wire estimate, so a net whose route runs longer keeps
# its slew miss (15 pins up to 360 ps on the previous top). The driver of every pin that comes within
# ECO_SLEW_MARGIN percent of the limit on the extracted wires is sized up one drive step a round, since
# routing the ECO again moved single nets' slew by up to 23%. The limit is tightened for the search only.
source $::env(FLOW_DIR)/scripts/slew_buffers.tcl
set slew_report $stage_dir/reports/7_3_slew_$mode.rpt

# The next stronger cell of the same function, flavour and pins
proc stronger_master {master} {
  if {![regexp {^([A-Z0-9]+)x[0-9p]+f?_ASAP7_75t_([A-Z]+)$} [$master getName] -> base flavour]} {
    return NULL
  }
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set best NULL
  foreach candidate [[ord::get_db] getLibs] {
    foreach other [$candidate getMasters] {
      set name [$other getName]
      if {![regexp "^${base}x\[0-9p\]+f?_ASAP7_75t_${flavour}\$" $name]} {
        continue
      }
      if {[lsort [lmap mterm [$other getMTerms] {$mterm getName}]] ne $pins} {
        continue
      }
      set banned 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
          set banned 1
        }
      }
      set area [expr {[$other getWidth] * [$other getHeight]}]
      if {!$banned && $area > [$master getWidth] * [$master getHeight] && ($best eq "NULL" || $area < $best_area)} {
        set best $other
        set best_area $area
      }
    }
  }
  return $best
}

if {$mode eq "func" && [env_list ECO_SLEW_MARGIN] ne ""} {
  set block [ord::get_db_block]
  set library_limit $::env(ECO_SLEW_LIMIT_PS)
  set_max_transition [expr {$library_limit * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}] [current_design]
  set sized 0
  for {set round 0} {$round < 3} {incr round} {
    set drivers [dict create]
    foreach pin [slew_pins $slew_report] {
      set iterm [pin_iterm $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      foreach iterm [[$iterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set drivers [[$iterm getInst] getName] [$iterm getInst]
        }
      }
    }
    set changed 0
    dict for {name driver} $drivers {
      if {[[$driver getMaster] isBlock] || [$driver isDoNotTouch]} {
        continue
      }
      set master [stronger_master [$driver getMaster]]
      if {$master ne "NULL"} {
        $driver swapMaster $master
        incr changed
      }
    }
    puts "ECO: slew round $round, [dict size $drivers] drivers near the limit, $changed sized up"
    incr sized $changed
    if {$changed == 0} {
      break
    }
  }
  puts "ECO: $sized drivers sized up for slew"

  # Pins still near the limit sit at the end of a wire too long for any drive strength (130 to 190 um
  # on the previous top).
  set inserted [llength [buffer_far_loads [slew_pins $slew_report] slew]]
  if {$inserted > 0} {
    read_parasitics
  }
  set_max_transition $library_limit [current_design]
  puts "ECO: $inserted slew buffers inserted, [llength [slew_pins $slew_report]] pins over the limit left"
}

if {$mode eq "func" && [env_list ECO_SETUP_REPAIR] ne "0" && $setup_before < $::env(SETUP_SLACK_MARGIN_PS)} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN_PS) -repair_tns 100
}
# A level whose tree repair left a wide hold margin repairs here only a real miss.
set hold_trigger [expr {[info exists ::env(ECO_HOLD_TRIGGER_PS)] ? $::env(ECO_HOLD_TRIGGER_PS) : $::env(HOLD_SLACK_MARGIN_PS)}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN_PS)] ? $::env(ECO_HOLD_MARGIN_PS) : $::env(HOLD_SLACK_MARGIN_PS)}]
if {$hold_before < $hold_trigger} {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
}

# LEGALIZATION AND RIP-UP
set after [cell_state]
set changed {}
dict for {name state} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $state} {
    lappend changed $name
  }
}
# Cells that the repair left alone are locked while the new ones are legalized, since the placer
# would otherwise undo the mirroring of thousands of routed cells.
if {[llength $changed] > 0} {
  set block [ord::get_db_block]
  set moving [dict create]
  foreach name $changed {
    dict set moving $name 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {![dict exists $moving [$inst getName]] && $status in {PLACED FIRM}} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst $status
    }
  }
  detailed_placement
  foreach {inst status} $locked {
    $inst setPlacementStatus $status
  }
  set after [cell_state]
  set changed {}
  dict for {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      lappend changed $name
    }
  }
}
# A net loses its wires when one of its cells was added, moved or resized, or when its pins changed,
# as where a buffer was removed and its loads joined the driver's net.
set block [ord::get_db_block]
set rip [dict create]
foreach name $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set rip [$net getName] 1
    }
  }
}
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set rip $name 1
  }
}
set ripped 0
foreach name [dict keys $rip] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr ripped
  }
}
global_route -end_incremental -congestion_report_file $stage_dir/reports/7_congestion_eco_$mode.rpt
check_placement -verbose
connect_supplies
puts [format "ECO %s: %d cells added or changed, %d nets to route again" $mode [llength $changed] $ripped]
puts [format "ECO %s after, on the repair's own parasitics: setup %.1f ps, hold %.1f ps" $mode [slack_ps max] [slack_ps min]]
save_stage $output

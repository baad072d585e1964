set stage_dir $::env(STAGE_DIR)
set design $::env(DESIGN)

proc read_platform_lefs {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) [env_list PARTITION_LEFS]] {
    read_lef $lef
  }
}

proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

# One corner per session, so no view mixes corners.
proc read_corner_libs {corner} {
  # The kit's libraries put timing groups on some output pins.
  suppress_message STA 1212
  set upper [string toupper $corner]
  foreach lib [concat $::env(${upper}_LIBS) $::env(MACRO_LIBS) [env_list PARTITION_LIBS_${upper}]] {
    read_liberty $lib
  }
}

proc load_stage {odb {corner ss}} {
  read_db $::env(STAGE_DIR)/$odb
  read_corner_libs $corner
}

proc save_stage {odb} {
  write_db $::env(STAGE_DIR)/$odb.tmp
  file rename -force $::env(STAGE_DIR)/$odb.tmp $::env(STAGE_DIR)/$odb
}

# A constraint that matches nothing is an error, not a warning.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set log [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^\[WARNING[^\n]*} $log]
  if {[llength $warnings] > 0} {
    puts "Constraints $sdc gave [llength $warnings] warnings"
    utl::error FLW 1 "constraints must read cleanly"
  }
}

proc setup_timing {} {
  read_constraints $::env(SDC_FUNC)
  source $::env(SET_RC_TCL)
  set_wire_rc -clock -layer M5

  # OCV 5% on cells and nets, 10% on the typical-only macros
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  foreach macro [concat $::env(MACRO_NAMES)] {
    set cells [get_lib_cells -quiet */$macro]
    if {[llength $cells] > 0} {
      set_timing_derate -early -cell_delay 0.90 $cells
      set_timing_derate -late -cell_delay 1.10 $cells
    }
  }
}

proc report_stage {name} {
  set report $::env(STAGE_DIR)/reports/$name.rpt
  file mkdir [file dirname $report]
  utl::redirectFileBegin $report
  report_design_area
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_wns -digits 1
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  utl::redirectFileEnd
}

proc count_flavours {} {
  set counts [dict create L 0 R 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
      if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} {
        continue
      }
      dict incr counts $flavour
      incr total
    }
  }
  return [list $total [dict get $counts SL] [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0}]]
}

proc setup_layers {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_dont_use $::env(DONT_USE_CELLS)
}

# New cells join the supplies before every save.
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

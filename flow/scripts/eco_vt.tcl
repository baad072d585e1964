source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/scripts/corners.tcl

# HOLD BY THRESHOLD VOLTAGE
# The routed ECO's own routing still moves hold by several ps (a scan link of the crossbar went from
# +8.0 to -3.2 ps at FF). A miss left after it is mended without touching a wire. A cell on the failing
# path takes the next slower threshold voltage of the same cell, whose layout and pins are the same,
# starting from the launching register. The clock network is left alone. A swap that takes setup below ECO_VT_SETUP_PS, or below the
# setup slack that the mode had before, is undone. One mode a session, on the filled block's extraction,
# which the swaps leave valid.
set mode $::env(ECO_MODE)
set input [dict get {func final.odb shift 7_4_2_vt_func.odb} $mode]
set result [dict get {func 7_4_2_vt_func.odb shift final.odb} $mode]
load_corners $input {ss ff}
setup_clocked_timing $::env(SDC_[string toupper $mode])
foreach corner {ss ff} {
  read_spef -corner $corner $stage_dir/7_4_fill.spef
}

proc slack_ps {min_max} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
}

# The same cell at the next slower threshold voltage
set slower {SL L L R}
proc slower_master {master} {
  if {![regexp {^(.+_ASAP7_75t_)([A-Z]+)$} [$master getName] -> stem flavour] || ![dict exists $::slower $flavour]} {
    return NULL
  }
  set other [[ord::get_db] findMaster $stem[dict get $::slower $flavour]]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
    return NULL
  }
  return $other
}

set block [ord::get_db_block]
set setup_before [slack_ps max]
set hold_before [slack_ps min]
set setup_floor [expr {min($setup_before, $::env(ECO_VT_SETUP_PS))}]
puts [format "VT %s before: setup %.1f ps, hold %.1f ps" $mode $setup_before $hold_before]
set swapped 0
set tried [dict create]
for {set round 0} {$round < $::env(ECO_VT_ROUNDS)} {incr round} {
  set ends [find_timing_paths -path_delay min -slack_max $::env(ECO_VT_HOLD_PS) -group_path_count 200 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    break
  }
  set changed 0
  foreach end $ends {
    set endpoint [get_full_name [$end pin]]
    set capture [get_full_name [get_cells -of_objects [$end pin]]]
    set pins [[$end path] pins]
    if {[get_full_name [lindex $pins 0]] eq $endpoint} {
      set pins [lreverse $pins]
    }
    foreach pin $pins {
      set iterm [lindex [sta::sta_to_db_pin $pin] 0]
      if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
        continue
      }
      set inst [$iterm getInst]
      if {[get_full_name [get_cells -of_objects $pin]] eq $capture || [dict exists $tried [$inst getName]]
          || [[$inst getMaster] isBlock]} {
        continue
      }
      dict set tried [$inst getName] 1
      set master [$inst getMaster]
      set other [slower_master $master]
      if {$other eq "NULL"} {
        continue
      }
      $inst swapMaster $other
      if {[slack_ps max] < $setup_floor} {
        $inst swapMaster $master
        puts [format "VT: %s kept as %s, setup would fall below %.1f ps" [$inst getName] [$master getName] $setup_floor]
        continue
      }
      puts [format "VT: %s from %s to %s for %s" [$inst getName] [$master getName] [$other getName] $endpoint]
      incr swapped
      incr changed
      break
    }
  }
  if {$changed == 0} {
    break
  }
}
connect_supplies
puts [format "VT %s after: %d cells swapped, setup %.1f ps, hold %.1f ps" $mode $swapped [slack_ps max] [slack_ps min]]
save_stage $result

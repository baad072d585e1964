source $::env(FLOW_DIR)/scripts/open.tcl

load_stage 5_place.odb ss
setup_timing
estimate_parasitics -placement
set block [ord::get_db_block]
set ir_dir $stage_dir/ir_early
file mkdir $ir_dir

# SUPPLY
set supply 0.63
set limit_pct 1.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# GRID RESISTANCE
# The platform's RC table stops at M7, and without M8 and M9 the solver stops with PSM-0021.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# STANDARD CELL ACTIVITY
# Full load is taken as 20% toggle rate on inputs and flops at the SDC's clocks.
set activity 0.2
set_power_activity -global -activity $activity
set_power_activity -input -activity $activity

# The scan enable is not yet buffered, and its slew of hundreds of ns would
# inflate every scan flop's internal power fiftyfold. It is held in functional
# mode, so its pins get the slew of a buffered net.
set scan_slew 40
set_assigned_transition $scan_slew [get_pins -of_objects [get_nets scan_en] -filter "direction==input"]

# MACRO LOADS
# Banks are 6 mW each at full load. The partitions' figures are estimates from
# their placed databases at the same activity and scan enable slew, with 2 mW
# for each 64x64 register file in place of its Liberty figure.
# The solver adds an instance's Liberty power to the figure given here, so each
# figure is set net of it.
set bank_mw 6.0
set engine_mw 18.5
set expander_mw 19.5
set macro_mw [dict create $::env(BANK_MASTER) $bank_mw \
  $::env(ENGINE_MASTER) $engine_mw $::env(EXPANDER_MASTER) $expander_mw]
set macro_total 0.0
set liberty_total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_mw $master]} {
    continue
  }
  set name [$inst getName]
  set macro_of($name) $master
  set liberty_w [lindex [sta::instance_power [sta::find_instance $name] [sta::cmd_scene]] 3]
  set_pdnsim_inst_power -inst $name -power [expr {[dict get $macro_mw $master] * 1e-3 - $liberty_w}]
  set macro_total [expr {$macro_total + [dict get $macro_mw $master]}]
  set liberty_total [expr {$liberty_total + $liberty_w}]
}

# BUMPS
# 16 um pads on a 50 um grid for each rail, VDD at 25 + 50i um and VSS at
# 50 + 50i um on both axes. A pad feeds the M9 straps of its own rail that it
# overlaps, each at five points 4 um apart along the strap's centre line.
set pad_pitch 50.0
set pad_size 16.0
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x [expr {[$die xMax] / double($dbu)}]
set die_y [expr {[$die yMax] / double($dbu)}]

proc write_bumps {net first voltage file} {
  global block dbu die_x die_y pad_pitch pad_size
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] == "M9"} {
        lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  set half [expr {$pad_size / 2}]
  set pads 0
  set fed 0
  set narrowest $pad_size
  set stream [open $file w]
  for {set x $first} {$x + $half <= $die_x} {set x [expr {$x + $pad_pitch}]} {
    for {set y $first} {$y + $half <= $die_y} {set y [expr {$y + $pad_pitch}]} {
      incr pads
      set hit 0
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        set overlap [expr {min($x1, $x + $half) - max($x0, $x - $half)}]
        if {$overlap <= 0 || $y1 < $y - $half || $y0 > $y + $half} {
          continue
        }
        set hit 1
        set narrowest [expr {min($narrowest, $overlap)}]
        foreach dy {-8 -4 0 4 8} {
          puts $stream [format "%.3f,%.3f,0.1,%s" [expr {($x0 + $x1) / 2}] [expr {$y + $dy}] $voltage]
        }
      }
      incr fed $hit
    }
  }
  close $stream
  return [list $pads $fed $narrowest]
}

set bumps(VDD) [write_bumps VDD 25.0 $supply $ir_dir/VDD.vsrc]
set bumps(VSS) [write_bumps VSS 50.0 0.0 $ir_dir/VSS.vsrc]

# ANALYSIS
# The worst drop is the solver's or the worst pin's, whichever is larger, and
# its place is that pin's. A partition is one pin node near its centre.
foreach net {VDD VSS} {
  utl::teeStringBegin
  analyze_power_grid -net $net -vsrc $ir_dir/$net.vsrc -voltage_file $ir_dir/$net.voltage.csv
  set psm_log($net) [utl::teeStringEnd]
  regexp {Worstcase IR drop: *([0-9.eE+-]+) V} $psm_log($net) -> drop($net)
  regexp {Total power *: *([0-9.eE+-]+) W} $psm_log($net) -> total_w($net)

  set stream [open $ir_dir/$net.voltage.csv]
  gets $stream
  set worst($net) {}
  set worst_drop -1.0
  array unset group_drop
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] inst pin layer x y volts
    set pin_drop [expr {$net == "VSS" ? $volts : $supply - $volts}]
    if {$pin_drop > $worst_drop} {
      set worst_drop $pin_drop
      set worst($net) [list $inst $pin $x $y]
    }
    set group [expr {[info exists macro_of($inst)] ? $macro_of($inst) : "cells"}]
    if {![info exists group_drop($group)] || $pin_drop > $group_drop($group)} {
      set group_drop($group) $pin_drop
    }
  }
  close $stream
  set drop($net) [expr {max($drop($net), $worst_drop)}]
  set groups($net) [array get group_drop]
}

# REPORT
set report [open $stage_dir/reports/ir_early.rpt w]
puts $report "Static IR drop of the placed top grid at SS, $supply V, limit $limit_pct% per rail"
puts $report "Activity $activity on inputs and flops, scan enable slew $scan_slew ps"
puts $report [format "Macros: %.1f mW (banks %.1f mW each, smc_engine %.1f mW, smc_expander %.1f mW, estimates)" \
  $macro_total $bank_mw $engine_mw $expander_mw]
puts $report ""
puts $report [format "%-5s %10s %8s %8s %7s %-6s  %s" Rail "Power mW" "Drop mV" "Drop %" Limit Result "Worst pin (x, y um)"]
foreach net {VDD VSS} {
  set pct [expr {100.0 * $drop($net) / $supply}]
  lassign $worst($net) inst pin x y
  puts $report [format "%-5s %10.1f %8.2f %8.3f %6.1f%% %-6s  %s/%s (%.1f, %.1f)" \
    $net [expr {($total_w($net) + $liberty_total) * 1e3}] [expr {$drop($net) * 1e3}] $pct $limit_pct \
    [expr {$pct <= $limit_pct ? "PASS" : "FAIL"}] $inst $pin $x $y]
}
puts $report ""
puts $report "Bumps: 16 um pads at a 50 um pitch, fed at the M9 straps of their rail under them"
foreach net {VDD VSS} {
  lassign $bumps($net) pads fed narrowest
  puts $report [format "%-5s %d pads, %d over a strap of the rail, narrowest overlap %.3f um" $net $pads $fed $narrowest]
}
puts $report ""
puts $report "Worst pin drop in mV by kind of instance"
foreach net {VDD VSS} {
  foreach {group value} [lsort -stride 2 -index 0 $groups($net)] {
    puts $report [format "%-5s %-20s %8.2f" $net $group [expr {$value * 1e3}]]
  }
}
foreach net {VDD VSS} {
  puts $report ""
  puts $report [string trim $psm_log($net)]
}
close $report

# Flat timing of the whole block: every level's routed netlist with its own extracted parasitics.
set flow $::env(FLAT_FLOW_OUT)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set partitions {u_engine0 smc_engine u_engine1 smc_engine u_engine2 smc_engine u_engine3 smc_engine u_expander smc_expander}
file mkdir $out
set name ${mode}_$corner

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# LIBRARIES AND NETLISTS
suppress_msg 1212
foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
foreach level {smc_engine smc_expander smc_top} {
  if {![file exists $flow/$level/final.v]} {
    fail "no routed netlist for $level"
  }
  read_verilog $flow/$level/final.v
}
link_design smc_top

# PARASITICS
# The top's own nets, then each partition instance's nets from its own extraction.
foreach level {smc_engine smc_expander smc_top} {
  if {![file exists $flow/$level/final.spef]} {
    fail "no parasitics for $level"
  }
}
read_spef $flow/smc_top/final.spef
foreach {instance level} $partitions {
  if {$instance ni [split [env_or FLAT_SKIP_SPEF ""] ,]} {
    read_spef -path $instance $flow/$level/final.spef
  }
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
if {[env_or FLAT_EXTRA_SDC ""] ne ""} {
  read_sdc $::env(FLAT_EXTRA_SDC)
}

# ANNOTATION
# Every driven net must carry extracted parasitics. A net without them would be timed as ideal.
set annotation $out/${name}_annotation.rpt
sta::redirect_file_begin $annotation
report_parasitic_annotation -report_unannotated
sta::redirect_file_end
set handle [open $annotation]
set text [read $handle]
close $handle
if {![regexp {Found (\d+) unannotated drivers} $text -> listed]} {
  fail "annotation report not understood"
}
# Drivers whose net reaches no load, such as the tree builder's dummy loads, have nothing to annotate.
set unannotated 0
foreach line [lrange [split $text \n] 1 end] {
  if {![regexp {^\s+(\S+)$} $line -> driver]} {
    continue
  }
  set pins [get_pins -quiet $driver]
  set loads 0
  foreach net [get_nets -quiet -of_objects $pins] {
    incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  }
  if {[llength $pins] == 0 || $loads > 0} {
    incr unannotated
  }
}

# PATHS BY CLASS
# A path is inside a partition when both ends are in one instance, across a boundary when one end is,
# and top only otherwise. The worst paths of the whole design are sorted into the three classes.
proc owner {pin} {
  set name [get_full_name $pin]
  foreach instance {u_engine0 u_engine1 u_engine2 u_engine3 u_expander} {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return top
}

# A path's pins run from its endpoint back through the launch register to the clock source, so the
# startpoint is the first register clock pin on the way back, or else the input port at the end.
proc ends_of {path_end} {
  set pins [[$path_end path] pins]
  set start [lindex $pins end]
  foreach pin [lrange $pins 1 end] {
    if {[get_property $pin is_register_clock]} {
      set start $pin
      break
    }
  }
  return [list $start [lindex $pins 0]]
}

proc class_of {path_end} {
  lassign [ends_of $path_end] start_pin end_pin
  set start [owner $start_pin]
  set end [owner $end_pin]
  if {$start eq "top" && $end eq "top"} {
    return top_only
  }
  if {$start eq $end} {
    return inside_partition
  }
  return across_boundary
}

set limit 20000
file delete -force $out/$name.rpt
set metrics [open $out/$name.metrics w]
puts $metrics "unannotated_drivers $unannotated"
set misses 0
foreach {delay label} {max setup min hold} {
  set ends [find_timing_paths -path_delay $delay -group_path_count $limit -endpoint_path_count 1 -sort_by_slack]
  # Path ends are freed by the next search, so each class keeps its figures and pins before any report.
  set worst [dict create]
  foreach path_end $ends {
    set class [class_of $path_end]
    if {![dict exists $worst $class]} {
      dict set worst $class [list [sta::time_sta_ui [$path_end slack]] {*}[ends_of $path_end]]
    }
  }
  set floor [expr {[llength $ends] > 0 ? [sta::time_sta_ui [[lindex $ends end] slack]] : "none"}]
  foreach class {inside_partition across_boundary top_only} {
    if {[dict exists $worst $class]} {
      lassign [dict get $worst $class] slack start_pin end_pin
      puts $metrics [format "%s_%s_ps %.1f" $label $class $slack]
      if {$slack < 0} {
        incr misses
      }
      set handle [open $out/$name.rpt a]
      puts $handle "$label, $class"
      close $handle
      sta::redirect_file_append_begin $out/$name.rpt
      report_checks -from $start_pin -to $end_pin -path_delay $delay -format full_clock_expanded -digits 1
      sta::redirect_file_end
    } elseif {[llength $ends] < $limit} {
      puts $metrics "${label}_${class}_ps none"
    } else {
      puts $metrics [format "%s_%s_ps above %.1f" $label $class $floor]
    }
  }
}

# INSERTION DELAY AND SKEW
# Late arrival of the rising edge of clk at every flop and SRAM clock pin, from the clock pin, flat.
# Functional mode only: with the test enable held, OpenSTA passes no edge through a clock gate.
if {$mode eq "func"} {
  set groups [dict create]
  set arrivals {}
  foreach pin [all_registers -clock_pins -rise_clock clk] {
    if {[catch {get_property $pin arrival_max_rise} arrival] || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
      fail "no clock arrival at [get_full_name $pin]"
    }
    set cell [get_cells -of_objects $pin]
    set group [owner $pin]
    if {[get_property $cell ref_name] in $::env(MACRO_NAMES)} {
      append group _macros
    }
    dict lappend groups $group $arrival
    lappend arrivals [list $arrival [get_full_name $pin]]
  }
  if {[llength $arrivals] == 0} {
    fail "no clock pins found"
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set clock_report [open $out/${name}_clock.rpt w]
  puts $clock_report [format "%-20s %6s %8s %8s %8s" group sinks min mean max]
  foreach group [lsort [dict keys $groups]] {
    set values [dict get $groups $group]
    puts $clock_report [format "%-20s %6d %8.1f %8.1f %8.1f" $group [llength $values] [tcl::mathfunc::min {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
  }
  puts $clock_report "earliest $earliest_pin [format %.1f $earliest]"
  puts $clock_report "latest $latest_pin [format %.1f $latest]"
  close $clock_report
  puts $metrics "clock_sinks [llength $arrivals]"
  puts $metrics [format "insertion_max_ps %.1f" $latest]
  puts $metrics [format "skew_ps %.1f" [expr {$latest - $earliest}]]
  if {[info exists ::env(FLAT_INSERTION_LIMIT_PS)]} {
    if {$latest > $::env(FLAT_INSERTION_LIMIT_PS)} {
      incr misses
    }
    if {$latest - $earliest > $::env(FLAT_SKEW_LIMIT_PS)} {
      incr misses
    }
  }
}
close $metrics
puts [exec cat $out/$name.metrics]
if {$unannotated > 0} {
  fail "$unannotated nets without parasitics, listed in $annotation"
}
if {$misses > 0} {
  fail "$misses timing or clock figures miss their limits in $name"
}
puts "PASS flat timing $name"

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
# ASAP7's clock gates give GCLK two falling arcs from CLK, when ENA + !ENA SE and when !ENA !SE, beside one arc
# without a condition, which alone carries the rising edge. OpenSTA disables the arc without a condition as soon
# as another one's condition is 1, and with SE held at 1 (shift mode) the first one's is. Every register behind a
# gate would then see no rising edge in shift mode, and none of its paths would be timed. So each library with
# clock gates is read from a copy without that first condition, as sign-off reads its own; the second condition
# still stops the rising edge where the gate is held off.
proc gate_fixed {lib dir} {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set gates [regexp -all {clock_gating_integrated_cell} $text]
  if {$gates == 0} {
    return $lib
  }
  set fixed [regsub -all {(timing_type : combinational_fall;\s*\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";[ \t]*\n} $text {\1} text]
  if {$fixed != $gates} {
    fail "$lib: $gates clock gates, of which $fixed have the conditional falling arc that this check knows"
  }
  file mkdir $dir
  set copy $dir/[file tail $lib]
  set handle [open $copy.[pid] w]
  puts -nonewline $handle $text
  close $handle
  file rename -force $copy.[pid] $copy
  return $copy
}

suppress_msg 1212
foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] {
  read_liberty [gate_fixed $lib $out/liberty]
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

# REGISTERS BY OWNER
# A pin belongs to the partition instance whose name it starts with, or else to the top.
proc owner {pin} {
  set name [get_full_name $pin]
  foreach instance {u_engine0 u_engine1 u_engine2 u_engine3 u_expander} {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return top
}

# The top's own registers are its standard-cell flops and latches: the block's port registers are all among them.
# The partitions' registers and every macro's clock pin are the others.
set own_registers {}
set other_registers {}
foreach pin [all_registers -clock_pins] {
  if {[owner $pin] eq "top" && [get_property [get_cells -of_objects $pin] ref_name] ni $::env(MACRO_NAMES)} {
    lappend own_registers $pin
  } else {
    lappend other_registers $pin
  }
}

# CONSTRAINTS
# The SDC counts the port budgets from at_mean_arrival in /opt/signoff/sdc.tcl: the register nearest the mean
# clock arrival over every register that the clock reaches, less the macros where an OpenDB names them. Sign-off
# times the top with the partitions as their Liberty models and leaves the macros out, so its mean is over the
# top's own registers. Linked flat in sta, the mean would also take in the partitions' registers, most of all sinks
# and on longer trees, and the banks, and the budgets would count from a later register inside a partition. The
# specification counts them from the mean clock arrival at our port registers, which are all the top's own. So
# while the constraints are read, the wire into every other register's clock pin is cut and the clock reaches none
# of them; the wires are joined again before anything is timed. (A disabled pin would not do: the timer stops
# there, but still brings the clock to it.)
set hidden_wires {}
foreach pin $other_registers {
  foreach edge [get_timing_edges -to $pin] {
    if {[$edge role] eq "wire"} {
      lappend hidden_wires $edge
    }
  }
}
set ::clock_tree_built 1
set_disable_timing $hidden_wires
read_sdc $::env(FLAT_SDC)
if {[env_or FLAT_EXTRA_SDC ""] ne ""} {
  read_sdc $::env(FLAT_EXTRA_SDC)
}
unset_disable_timing $hidden_wires

# The reference pins that the budgets were set against, as the timer holds them, must be among the top's own registers.
set constraints $out/${name}_constraints.sdc
write_sdc -no_timestamp $constraints
set handle [open $constraints]
set text [read $handle]
close $handle
set references [dict create]
foreach {-> clock pin} [regexp -all -inline -line {^set_(?:in|out)put_delay .*-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  dict set references $clock $pin 1
}
set own_names [dict create]
foreach pin $own_registers {
  dict set own_names [get_full_name $pin] 1
}
set foreign_references {}
dict for {clock pins} $references {
  foreach pin [dict keys $pins] {
    if {![dict exists $own_names $pin]} {
      lappend foreign_references $pin
    }
  }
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
# and top only otherwise. The paths are searched from each owner's startpoints in turn: the top's registers
# and input ports, then each partition's registers. Each endpoint's worst path from one owner then has the class
# that the endpoint's owner gives it, so no class hides behind a worse path of another at the same endpoint,
# and every endpoint is taken, so every class that has a path has its worst.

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

set starts [dict create top [all_inputs]]
foreach pin [all_registers -clock_pins] {
  dict lappend starts [owner $pin] $pin
}

set limit 1000000
file delete -force $out/$name.rpt
set metrics [open $out/$name.metrics w]
puts $metrics "unannotated_drivers $unannotated"
dict for {clock pins} $references {
  puts $metrics "port_reference_$clock [join [dict keys $pins]]"
}
set misses 0
foreach {delay label} {max setup min hold} {
  # Path ends are freed by the next search, so each class keeps its figures and pins before any report.
  set worst [dict create]
  dict for {from pins} $starts {
    set ends [find_timing_paths -from $pins -path_delay $delay -group_path_count $limit -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] >= $limit} {
      fail "more than $limit $label endpoints from $from"
    }
    foreach path_end $ends {
      set class [class_of $path_end]
      set slack [sta::time_sta_ui [$path_end slack]]
      if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
        dict set worst $class [list $slack {*}[ends_of $path_end]]
      }
    }
  }
  foreach class {inside_partition across_boundary top_only} {
    if {![dict exists $worst $class]} {
      puts $metrics "${label}_${class}_ps none"
      continue
    }
    lassign [dict get $worst $class] slack start_pin end_pin
    puts $metrics [format "%s_%s_ps %.1f" $label $class $slack]
    if {$slack < 0} {
      incr misses
    }
    set handle [open $out/$name.rpt a]
    puts $handle [format "%s, %s: %.1f ps from %s to %s" $label $class $slack [get_full_name $start_pin] [get_full_name $end_pin]]
    close $handle
    sta::redirect_file_append_begin $out/$name.rpt
    report_checks -from $start_pin -to $end_pin -path_delay $delay -format full_clock_expanded -digits 1
    sta::redirect_file_end
  }
}

# INSERTION DELAY AND SKEW
# Every register must see the clock edge that it takes, or none of its paths is timed: a clock gate that passed
# only the other edge would leave it so, yet clocked. Then the late arrival of the rising edge of clk at every flop
# and SRAM clock pin, from the clock pin, flat, in both modes; the limits bind at SS in functional mode.
set edgeless {}
foreach clock [all_clocks] {
  foreach {option property} {-rise_clock arrival_max_rise -fall_clock arrival_max_fall} {
    foreach pin [all_registers -clock_pins $option $clock] {
      if {[catch {get_property $pin $property} arrival] || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend edgeless [get_full_name $pin]
      }
    }
  }
}
puts $metrics "registers_without_their_edge [llength $edgeless]"
if {[llength $edgeless] > 0} {
  close $metrics
  puts [exec cat $out/$name.metrics]
  fail "[llength $edgeless] registers get no clock edge that they take, such as [lindex $edgeless 0]"
}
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

# PARTITION PORT GROUPS
# For the flat tables of the partition budgets: the worst setup and hold slack through each port group of each
# partition instance, and the time that the top takes outside the partition. For an input that is the latest
# arrival at the loads inside the instance; for an output, the mean register arrival a period later less the
# earliest required time at the driver inside the instance. Both count from the instance's mean register clock
# arrival, as its own budgets do.
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

proc group_of {port} {
  if {[regexp {^([a-z]+_)[a-z]} $port -> prefix] && $port ne "rst_n"} {
    return $prefix
  }
  return $port
}

set period [get_property [get_clocks clk] period]
set port_rows [dict create]
foreach {instance level} $partitions {
  set flops [dict get $groups $instance]
  set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
  set pins_by_group [dict create]
  foreach pin [get_pins $instance/*] {
    set port [string range [get_full_name $pin] [string length $instance/] end]
    if {$port eq "clk"} {
      continue
    }
    dict lappend pins_by_group [list [group_of $port] [get_property $pin direction]] $pin
  }
  dict for {key pins} $pins_by_group {
    lassign $key group direction
    set row [list $level $group $direction]
    foreach {delay label} {max setup min hold} {
      set worst none
      foreach path_end [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$path_end slack]]
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
        }
      }
      dict set port_rows $row $label $instance $worst
    }
    set outside {}
    foreach pin $pins {
      set pin_name [get_full_name $pin]
      set nets [get_nets -quiet $pin_name]
      if {[llength $nets] != 1} {
        fail "[llength $nets] nets inside $instance for port pin $pin_name"
      }
      foreach leaf [get_pins -quiet -of_objects $nets] {
        set leaf_direction [get_property $leaf direction]
        if {$direction eq "input" && $leaf_direction eq "input"} {
          foreach transition {rise fall} {
            if {![catch {get_property $leaf arrival_max_$transition} arrival] && [finite $arrival]} {
              lappend outside [expr {$arrival - $mean}]
            }
          }
        } elseif {$direction eq "output" && $leaf_direction eq "output"} {
          foreach transition {rise fall} {
            if {![catch {get_property $leaf arrival_max_$transition} arrival]
                && ![catch {get_property $leaf slack_max_$transition} slack] && [finite $arrival] && [finite $slack]} {
              lappend outside [expr {$mean + $period - ($arrival + $slack)}]
            }
          }
        }
      }
    }
    dict set port_rows $row outside $instance $outside
  }
}

set port_report [open $out/${name}_ports.rpt w]
puts $port_report [format "%-13s %-7s %-6s %9s %-11s %9s %-11s %9s %9s" level group dir setup_ps instance hold_ps instance outside_min outside_max]
dict for {row figures} $port_rows {
  set line [format "%-13s %-7s %-6s" {*}$row]
  foreach label {setup hold} {
    set worst none
    set where -
    dict for {instance slack} [dict get $figures $label] {
      if {$slack ne "none" && ($worst eq "none" || $slack < $worst)} {
        set worst $slack
        set where $instance
      }
    }
    append line [format " %9s %-11s" [expr {$worst eq "none" ? "none" : [format %+.1f $worst]}] $where]
  }
  set outside [concat {*}[dict values [dict get $figures outside]]]
  if {[llength $outside] > 0} {
    append line [format " %9.1f %9.1f" [tcl::mathfunc::min {*}$outside] [tcl::mathfunc::max {*}$outside]]
  } else {
    append line [format " %9s %9s" none none]
  }
  puts $port_report $line
}
close $port_report

puts $metrics "clock_sinks [llength $arrivals]"
puts $metrics [format "insertion_max_ps %.1f" $latest]
puts $metrics [format "skew_ps %.1f" [expr {$latest - $earliest}]]
if {[env_or FLAT_INSERTION_LIMIT_PS ""] ne ""} {
  if {$latest > $::env(FLAT_INSERTION_LIMIT_PS)} {
    incr misses
  }
  if {$latest - $earliest > $::env(FLAT_SKEW_LIMIT_PS)} {
    incr misses
  }
}
close $metrics
puts [exec cat $out/$name.metrics]
if {$unannotated > 0} {
  fail "$unannotated nets without parasitics, listed in $annotation"
}
if {[llength $foreign_references] > 0} {
  fail "port budgets count from [join $foreign_references {, }], not from the top's own registers"
}
if {$misses > 0} {
  fail "$misses timing or clock figures miss their limits in $name"
}
puts "PASS flat timing $name"

source $::env(FLOW_DIR)/scripts/open.tcl

set corner $::env(VIEW_CORNER)
set views $stage_dir/views
set libraries [dict get {slow ss typical tt fast ff} $corner]

# TIMING MODEL
# The model is written from a copy of the constraints without set_driving_cell, since write_timing_model
# would count the driver into every arc. The top brings its own drivers.
load_stage final.odb $libraries
set handle [open $::env(SDC_FUNC)]
set constraints [regsub -all -line {^\s*set_driving_cell .*$} [read $handle] {}]
close $handle
set view_sdc $views/${design}_view.sdc
set handle [open $view_sdc w]
puts -nonewline $handle $constraints
close $handle
set ::clock_tree_built 1
read_constraints $view_sdc
read_spef $stage_dir/final.spef
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib.tmp

# PIN LIMITS
# The model carries no slew or load limit, so the top would judge no net at our pins. Each input takes
# the smallest max_transition of the cells on its net inside, and each output the max_capacitance of
# its driver less the load inside. Both are read from the check reports with an oversized slew and
# load at every port, since the timer gives no pin's limit directly.
set oversize 10000.0
set_input_transition $oversize [all_inputs]
set_load $oversize [all_outputs]
proc violations {kind} {
  set report $::views/${::design}_$::corner.$kind.rpt
  utl::redirectFileBegin $report
  report_check_types -$kind -violators -digits 3 -no_line_splits
  utl::redirectFileEnd
  set found [dict create]
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin limit value]} {
      dict set found $pin [list $limit $value]
    }
  }
  close $handle
  file delete $report
  return $found
}
set slews [violations max_slew]
set loads [violations max_capacitance]
set pin_limits [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
    continue
  }
  set direction [string tolower [$bterm getIoType]]
  set limit ""
  foreach iterm [$net getITerms] {
    set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {$direction eq "input" && [$iterm isInputSignal] && [dict exists $slews $pin_name]} {
      set value [lindex [dict get $slews $pin_name] 0]
      if {$limit eq "" || $value < $limit} {
        set limit $value
      }
    } elseif {$direction eq "output" && [$iterm isOutputSignal] && [dict exists $loads $pin_name]} {
      lassign [dict get $loads $pin_name] driver_limit load
      set limit [expr {$driver_limit - ($load - $oversize)}]
    }
  }
  if {$limit eq ""} {
    puts "No limit found for $direction $name"
    continue
  }
  dict set pin_limits $name [list $direction $limit]
}
puts "Pin limits on [dict size $pin_limits] ports"

set handle [open $views/${design}_$corner.lib.tmp]
set lines [split [read $handle] "\n"]
close $handle
set handle [open $views/${design}_$corner.lib.tmp w]
set pin ""
foreach line $lines {
  puts $handle $line
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    continue
  }
  if {[regexp {^(\s*)direction : (input|output);} $line -> indent] && [dict exists $pin_limits $pin]} {
    lassign [dict get $pin_limits $pin] direction limit
    set attribute [expr {$direction eq "input" ? "max_transition" : "max_capacitance"}]
    puts $handle [format "%s%s : %.3f;" $indent $attribute $limit]
    set pin ""
  }
}
close $handle
file rename -force $views/${design}_$corner.lib.tmp $views/${design}_$corner.lib

# ABSTRACT, NETLIST AND PARASITICS
# Every layer that the block uses is closed to the top, which routes over it on M7 and above.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef.tmp
  file rename -force $views/$design.lef.tmp $views/$design.lef
  file copy -force $stage_dir/final.v $views/$design.v
  file copy -force $stage_dir/final.spef $views/$design.spef
}

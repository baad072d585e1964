source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/scripts/corners.tcl

# One mode and one corner a session, as sign-off times them.
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set name $::env(REPORT_NAME)_${mode}_$corner
load_stage $::env(REPORT_ODB) $corner
setup_clocked_timing $::env(SDC_[string toupper $mode])
if {[info exists ::env(REPORT_SPEF)]} {
  read_spef $::env(STAGE_DIR)/$::env(REPORT_SPEF)
} else {
  estimate_parasitics -placement
}

set report $stage_dir/reports/$name.rpt
file mkdir [file dirname $report]
utl::redirectFileBegin $report
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
utl::redirectFileEnd

# CLOCK ARRIVAL
# Late arrival of the rising clock edge at every register and macro clock pin.
set flops {}
set macros {}
foreach pin [all_registers -clock_pins -rise_clock [get_clocks $::env(CTS_CLOCK_PORT)]] {
  if {[catch {get_property $pin arrival_max_rise} arrival] || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
    continue
  }
  if {[get_property [get_cells -of_objects $pin] ref_name] in $::env(MACRO_NAMES)} {
    lappend macros $arrival
  } else {
    lappend flops $arrival
  }
}

set metrics [open $stage_dir/reports/$name.metrics w]
puts $metrics [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $metrics [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $metrics [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $metrics [format "hold_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
if {[llength $flops]} {
  puts $metrics [format "flop_latency_mean_ps %.1f" [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]]
  puts $metrics [format "flop_latency_min_ps %.1f" [tcl::mathfunc::min {*}$flops]]
  puts $metrics [format "flop_latency_max_ps %.1f" [tcl::mathfunc::max {*}$flops]]
}
if {[llength $macros]} {
  puts $metrics [format "macro_latency_min_ps %.1f" [tcl::mathfunc::min {*}$macros]]
  puts $metrics [format "macro_latency_max_ps %.1f" [tcl::mathfunc::max {*}$macros]]
}
set all [concat $flops $macros]
if {[llength $all]} {
  puts $metrics [format "skew_all_sinks_ps %.1f" [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
}
close $metrics
puts [exec cat $stage_dir/reports/$name.metrics]

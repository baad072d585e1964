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
# Latency of every register and macro clock pin, split into flops and macros.
set macro_names [::clock_arrival::macros]
set flops {}
set macros {}
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
    if {[[[$pin instance] cell] name] in $macro_names} {
      lappend macros $time
    } else {
      lappend flops $time
    }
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

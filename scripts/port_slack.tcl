source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/scripts/corners.tcl

# One mode and one corner a session, as sign-off times them.
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
load_stage final.odb $corner
setup_clocked_timing $::env(SDC_[string toupper $mode])
read_spef $::env(STAGE_DIR)/final.spef

# PORT GROUPS
set groups {
  report_data    in  {rpt_tdata[*] rpt_tvalid rpt_tlast}
  report_ready   out {rpt_tready}
  precoder_data  out {prec_tdata[*] prec_tvalid prec_tlast prec_tuser[*]}
  precoder_ready in  {prec_tready}
  apb_inputs     in  {apb_paddr[*] apb_penable apb_psel apb_pwdata[*] apb_pwrite}
  apb_outputs    out {apb_prdata[*] apb_pready apb_pslverr irq}
  scan_inputs    in  {scan_in[*]}
  scan_outputs   out {scan_out[*]}
}

# WORST PATH PER GROUP
# A group with no timed path is written as untimed: the scan ports carry no data in functional mode.
set report [open $::env(PORT_SLACK_OUT)/${mode}_$corner.txt w]
puts $report [format "%-15s %-4s %10s %10s  %s" group dir setup_ps hold_ps "worst setup endpoint"]
foreach {name direction patterns} $groups {
  set ports [get_ports -quiet $patterns]
  if {[llength $ports] == 0} {
    error "port group $name matches no port"
  }
  set figures {}
  set endpoint -
  foreach delay {max min} {
    if {$direction eq "in"} {
      set ends [find_timing_paths -from $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
    } else {
      set ends [find_timing_paths -to $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
    }
    if {[llength $ends] == 0} {
      lappend figures untimed
      continue
    }
    set path_end [lindex $ends 0]
    lappend figures [format %.1f [sta::time_sta_ui [$path_end slack]]]
    if {$delay eq "max"} {
      set pins [[$path_end path] pins]
      set endpoint "[get_full_name [lindex $pins end]] to [get_full_name [lindex $pins 0]]"
    }
  }
  puts $report [format "%-15s %-4s %10s %10s  %s" $name $direction {*}$figures $endpoint]
}
close $report
puts [exec cat $::env(PORT_SLACK_OUT)/${mode}_$corner.txt]

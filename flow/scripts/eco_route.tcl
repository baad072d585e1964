source $::env(FLOW_DIR)/scripts/open.tcl
source $::env(FLOW_DIR)/scripts/corners.tcl

# ROUTING OF THE ECO
# The ECO sessions gave the nets that they changed new guides. The detailed router either routes
# only those nets around the old wires, or every signal net again from its guides.
set input $::env(ECO_ROUTE_INPUT)
set result $::env(ECO_ROUTE_OUTPUT)
load_stage $input
setup_clocked_timing $::env(SDC_FUNC)
setup_layers
set drc_report $stage_dir/reports/[file rootname $result]_drc.rpt
file delete -force $drc_report
set block [ord::get_db_block]
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $net
  }
}
puts "ECO: [llength $unrouted] signal nets without wires"
if {[llength $unrouted] > 0} {
  set unguided 0
  foreach net $unrouted {
    if {[llength [$net getGuides]] == 0} {
      incr unguided
    }
  }
  puts "ECO: $unguided of them without guides"
  if {[env_list ECO_ROUTE_ALL] eq "1"} {
    # Every signal net loses its wires and is routed again from its guides. Routing only the new nets
    # around the old wires left 391 spacing markers on M1 and M2 that no later pass removed. A new
    # full global route instead laid out every net afresh without the repair that follows the
    # stage's own global route, and setup, hold and slew missed by up to 18 ps and 0.22 ns.
    set cleared 0
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts "ECO: wires of $cleared signal nets cleared"
  }
  # A pin that the router finds without access (DRT-1231) loses its net's wires, and routing starts
  # again. It was seen on nets that the ECO had not touched.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {$attempt >= 5 || ![regexp {Pin (\S+) does not have access point} $output -> pin]} {
      error $message
    }
    # The router prints the database's own names, brackets escaped.
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "DRT-1231 names $pin, which is not in the database"
    }
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "ECO: [$net getName] routed again, since $pin had no access point"
  }
}
# OPEN NETS
# The router reports no marker for a net that it never routed.
set open_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets] > 0} {
  error "ECO: [llength $open_nets] signal nets left without wires: [lrange $open_nets 0 9]"
}
save_stage $result

source $::env(FLOW_DIR)/scripts/open.tcl

load_stage 5_place.odb
setup_timing
setup_layers
estimate_parasitics -placement

# SCAN ENABLE
# Both modes hold scan_en by case analysis, so no repair ever sees its fanout of every flop.
# It is buffered here with the case analysis lifted.
set test_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $test_ports
repair_design
set_case_analysis 0 $test_ports

# MACRO CLOCK PINS
# The tree builder would give the register files a macro tree of their own, clocked well apart from the
# flops around them. Their clock pins are taken off before the tree and hung on the nearest leaf after it.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(MACRO_NAMES)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $::env(MACRO_CLOCK_PINS) && [$iterm getNet] ne "NULL"} {
      lappend macro_clocks $iterm
      $iterm disconnect
    }
  }
}
puts "[llength $macro_clocks] macro clock pins taken off the tree"

# Hardened partitions are clocked from a trunk of their own, built after the tree.
set partition_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [env_list PARTITION_MASTERS]} {
    set iterm [$inst findITerm $::env(CTS_CLOCK_PORT)]
    lappend partition_clocks $iterm
    $iterm disconnect
  }
}

# CLOCK TREE
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets {*}$::env(CTS_OPTIONS)

# Leaf buffers of the ungated tree, nearest first
proc behind_clock_gate {inst} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set source NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isOutputSignal]} {
            set source $load
          }
        }
      }
    }
    if {$source eq "NULL"} {
      return 0
    }
    set inst [$source getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set leaves {}
foreach inst [$block getInsts] {
  if {[string match $::env(MACRO_CLOCK_LEAVES) [$inst getName]] && ![behind_clock_gate $inst]} {
    lappend leaves $inst
  }
}

# Each macro gets a clock buffer of its own beside its pins, fed from the net that feeds the nearest leaf.
# On a leaf the macro's long pin wire would clock it well after the flops of that leaf.
set macro_pins [dict create]
foreach iterm $macro_clocks {
  dict lappend macro_pins [[$iterm getInst] getName] $iterm
}
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 0]]
set index 0

# At the top the banks are fed from the partitions' trunk instead, once the tree's arrival is known.
if {[env_list MACRO_CLOCK_FEED] eq "trunk"} {
  set feed_macros $macro_pins
  set macro_pins {}
}
dict for {name pins} $macro_pins {
  set x 0
  set y 0
  foreach iterm $pins {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2 / [llength $pins]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2 / [llength $pins]}]
  }
  set nearest {}
  set best {}
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set parent [[$nearest findITerm A] getNet]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  puts "$name on [$buffer getName], fed from [$parent getName] of [$nearest getName], [ord::dbu_to_microns $best] um away"
  incr index
}

# REGISTER TREE TRIM
# The tree builder pads the ungated register tree with a chain of delay buffers to meet the branches behind
# the clock gates, and the register files on its leaves then arrive last. Buffers are taken off the head of
# that chain for as long as the spread over all sinks narrows.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc driven_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The chain hangs on the port net in a partition. At the top it starts behind the wire buffers that
# carry the clock from the pin to the tree's root, so the search passes through plain buffers.
set port_net [[$block findBTerm $::env(CTS_CLOCK_PORT)] getNet]
set chain_net NULL
set nets [list $port_net]
while {[llength $nets] > 0 && $chain_net eq "NULL"} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match delaybuf_* [$inst getName]]} {
      set chain_net $net
    } elseif {[string match BUF* [[$inst getMaster] getName]] && [driven_net $inst] ne "NULL"} {
      lappend nets [driven_net $inst]
    }
  }
}
set chain {}
set net $chain_net
while {$net ne "NULL"} {
  set next {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match delaybuf_* [[$iterm getInst] getName]]} {
      set next [$iterm getInst]
    }
  }
  if {$next eq ""} {
    break
  }
  lappend chain $next
  set net [driven_net $next]
}
if {[llength $chain] > 0} {
  set behind_chain [dict create]
  set nets [list [driven_net [lindex $chain end]]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && [driven_net $inst] ne "NULL"} {
        lappend nets [driven_net $inst]
      } else {
        dict set behind_chain "[$inst getName]/[[$iterm getMTerm] getName]" 1
      }
    }
  }
  # Only flops of the chain's own clock count. At the top the APB clock's registers and the
  # unconnected partition and bank clock pins would otherwise widen the spread, and trimming then
  # set the ungated tree 95 ps ahead of the gated branches.
  foreach clock [all_clocks] {
    if {[get_full_name [get_property $clock sources]] eq $::env(CTS_CLOCK_PORT)} {
      set chain_clock $clock
    }
  }
  set chain_arrivals {}
  set other_arrivals {}
  foreach pin [all_registers -clock_pins -clock $chain_clock] {
    if {[catch {get_property $pin arrival_max_rise} arrival] || ![string is double -strict $arrival] || $arrival <= 0} {
      continue
    }
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    if {$iterm ne "NULL" && [dict exists $behind_chain "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]} {
      lappend chain_arrivals $arrival
    } else {
      lappend other_arrivals $arrival
    }
  }
  set head [get_property [get_pins [[lindex $chain 0] getName]/A] arrival_max_rise]
  set tail [get_property [get_pins [[lindex $chain end] getName]/Y] arrival_max_rise]
  set step [expr {($tail - $head) / [llength $chain]}]
  set chain_min [tcl::mathfunc::min {*}$chain_arrivals]
  set chain_max [tcl::mathfunc::max {*}$chain_arrivals]
  set other_min [tcl::mathfunc::min {*}$other_arrivals]
  set other_max [tcl::mathfunc::max {*}$other_arrivals]
  set best_count 0
  set best_spread {}
  for {set count 0} {$count <= [llength $chain]} {incr count} {
    set shift [expr {$count * $step}]
    set spread [expr {max($chain_max - $shift, $other_max) - min($chain_min - $shift, $other_min)}]
    if {$best_spread eq "" || $spread < $best_spread - 1.0} {
      set best_count $count
      set best_spread $spread
    }
  }
  puts [format "register tree: %d delay buffers of %.1f ps, %d sinks at %.1f to %.1f ps, %d others at %.1f to %.1f ps" \
    [llength $chain] $step [llength $chain_arrivals] $chain_min $chain_max [llength $other_arrivals] $other_min $other_max]
  puts [format "register tree: %d delay buffers removed, spread %.1f ps" $best_count $best_spread]
  if {$best_count > 0} {
    set removed [lrange $chain 0 [expr {$best_count - 1}]]
    set last_net [driven_net [lindex $removed end]]
    foreach iterm [$last_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $chain_net
      }
    }
    foreach inst $removed {
      set net [driven_net $inst]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}

if {[llength $partition_clocks] > 0} {
  source $::env(FLOW_DIR)/scripts/cts_trunk.tcl
}

# INSERTION DELAY
# Every partition type is built to one insertion delay, so that the top balances a single figure.
# A block whose tree comes out short gets a chain of delay buffers at its clock port.
set clock_pin [[lindex [[$block findBTerm $::env(CTS_CLOCK_PORT)] getBPins] 0] getBBox]
set location [list [ord::dbu_to_microns [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]] \
  [ord::dbu_to_microns [expr {([$clock_pin yMin] + [$clock_pin yMax]) / 2}]]]
for {set index 0} {$index < $::env(CTS_ROOT_DELAY_BUFFERS)} {incr index} {
  insert_buffer -net [get_nets [[[$block findBTerm $::env(CTS_CLOCK_PORT)] getNet] getName]] \
    -buffer_cell $::env(CTS_ROOT_DELAY_BUFFER) -buffer_name clkdelay_$index -location $location
}

# LEGALIZATION
detailed_placement
check_placement -verbose
connect_supplies
save_stage 6_1_tree.odb

# PARTITION CLOCK TRUNK
# A buffered trunk runs from the clock pin north to the middle of the die, with a buffer every
# CLOCK_TRUNK_STEP um and one at its end, and branches from there to the partitions' clock pins. The top's own tree is then
# delayed at its root until its sinks meet the partitions' flops, whose latency behind the clock pin comes
# from the partitions' timing views.
source $::env(FLOW_DIR)/scripts/clock_paths.tcl
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
set step [ord::microns_to_dbu $::env(CLOCK_TRUNK_STEP)]
set die [$block getDieArea]
set port_net [[$block findBTerm $::env(CTS_CLOCK_PORT)] getNet]
set port_box [[lindex [[$block findBTerm $::env(CTS_CLOCK_PORT)] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set trunk_count 0

# WIRE RULE
# With CLOCK_TRUNK_WIDE the trunk, the partition legs and the long feeds are drawn at twice the width and
# spacing on M4 to M7. At minimum width the router put the legs to engines 0 and 2 partly on M3 and M4,
# and they arrived 16 to 26 ps after the east legs of the same length.
set trunk_rule NULL
if {[env_list CLOCK_TRUNK_WIDE] eq "1"} {
  set trunk_rule [odb::dbTechNonDefaultRule_create $block clock_trunk]
  foreach name {M2 M3 M4 M5 M6 M7} {
    set layer [[ord::get_db_tech] findLayer $name]
    set layer_rule [odb::dbTechLayerRule_create $trunk_rule $layer]
    set scale [expr {$name in {M2 M3} ? 1 : 2}]
    $layer_rule setWidth [expr {$scale * [$layer getWidth]}]
    $layer_rule setSpacing [expr {$scale * [$layer getSpacing]}]
  }
}

proc trunk_buffer {input x y {kind trunk}} {
  global block trunk_master trunk_count trunk_rule
  set buffer [odb::dbInst_create $block $trunk_master clkbuf_${kind}_$trunk_count]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block clknet_${kind}_$trunk_count]
  $output setSigType CLOCK
  if {$trunk_rule ne "NULL"} {
    $output setNonDefaultRule $trunk_rule
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  incr trunk_count
  return $output
}

# ROOT BUFFER
# One strong buffer beside the clock pin drives the trunk and the top's tree, so that the pin's own
# driver sees a short wire.
set tree_loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend tree_loads $iterm
  }
}
set root_net [trunk_buffer $port_net $port_x [expr {$port_y + [ord::microns_to_dbu 2]}]]
foreach iterm $tree_loads {
  $iterm disconnect
  $iterm connect $root_net
}

# TRUNK
set net $root_net
for {set y [expr {$port_y + $step}]} {$y < $middle_y} {incr y $step} {
  set net [trunk_buffer $net $port_x $y]
}
set net [trunk_buffer $net $port_x $middle_y leg]
set trunk_net $net

# LEGS
# Partitions whose clock pins share a row hang on one buffer on the trunk's axis at that row. A partition
# alone in its row gets a buffer halfway along its path instead, so every pin is two stages past the trunk.
# The legs' buffers and nets are named clkbuf_leg_* and clknet_leg_*, so that routing can find them.
set rows [dict create]
foreach iterm $partition_clocks {
  set box [$iterm getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend rows [expr {round($pin_y / [ord::microns_to_dbu 1.0])}] $iterm
}
dict for {row iterms} $rows {
  set box [[lindex $iterms 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[llength $iterms] > 1} {
    set x $port_x
    set y $pin_y
  } else {
    set half [expr {(abs($pin_x - $port_x) + abs($pin_y - $middle_y)) / 2}]
    set across [expr {min($half, abs($pin_x - $port_x))}]
    set x [expr {$port_x + ($pin_x > $port_x ? $across : -$across)}]
    set y [expr {$middle_y + ($pin_y > $middle_y ? 1 : -1) * ($half - $across)}]
  }
  set net [trunk_buffer $trunk_net $x $y leg]
  # Each pin gets a buffer of its own beside it. Two pins 90 um either side of one row buffer
  # had a clock slew of 135 ps at SS.
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set inst_box [[$iterm getInst] getBBox]
    set gap [ord::microns_to_dbu 3]
    set buffer_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set buffer_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$buffer_x >= [$inst_box xMax] - $gap} {
      set buffer_x [expr {[$inst_box xMax] + $gap}]
    } elseif {$buffer_x <= [$inst_box xMin] + $gap} {
      set buffer_x [expr {[$inst_box xMin] - $gap}]
    } elseif {$buffer_y >= [$inst_box yMax] - $gap} {
      set buffer_y [expr {[$inst_box yMax] + $gap}]
    } else {
      set buffer_y [expr {[$inst_box yMin] - $gap}]
    }
    set pin_net [trunk_buffer $net $buffer_x $buffer_y pin]
    $iterm connect $pin_net
    puts [format "%s on %s at %.1f %.1f, from %s at %.1f %.1f" [[$iterm getInst] getName] [$pin_net getName] \
      [ord::dbu_to_microns $buffer_x] [ord::dbu_to_microns $buffer_y] [$net getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}

# PARTITION LATENCY
# Latency from each partition's clock pin to its registers, read from the slow timing view.
proc view_latency {master} {
  foreach lib $::env(PARTITION_LIBS_SS) {
    if {[file rootname [file tail $lib]] ne "${master}_slow"} {
      continue
    }
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set start [string first "pin(\"$::env(CTS_CLOCK_PORT)\")" $text]
    set end [string first "pin(" $text [expr {$start + 4}]]
    if {[regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} [string range $text $start $end] -> latency]} {
      return $latency
    }
  }
  utl::error FLW 21 "no clock tree latency for $master in its slow view"
}

# Buffer that feeds a buffer
proc driver_of {inst} {
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# LONG CLOCK WIRES
# The tree builder counts a clock wire by its straight length, but below M7 a top wire has to go round
# a partition. The west strip's input gate hung on a leaf 145 um away, so its clock edge took 188 ps once
# routed, and 504 ps in the global route's estimate, whose hold repair then delayed the report inputs
# past setup. Each clock gate, and each net's group of registers, whose path round the partitions is
# longer than CLOCK_WIRE_REACH um is fed through buffers laid along that path every CLOCK_WIRE_STEP um.
# The chain starts at the latest buffer up the branch from which it still meets the arrival that the
# tree builder gave those pins, counting CLOCK_TRUNK_STAGE_PS a buffer. Fed from their own leaf, the
# west strip's input registers came 140 ps late.
estimate_parasitics -placement
set reach [ord::microns_to_dbu $::env(CLOCK_WIRE_REACH)]
set wire_step [ord::microns_to_dbu $::env(CLOCK_WIRE_STEP)]
set stage_ps $::env(CLOCK_TRUNK_STAGE_PS)
set median [register_median]
set feed_leaves {}
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $net
  }
}
foreach net $clock_nets {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set groups {}
  set registers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {[lindex [detour $driver_x $driver_y $x $y] 1] <= $reach} {
      continue
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend groups [list $iterm]
    } else {
      lappend registers $iterm
    }
  }
  if {[llength $registers] > 0} {
    lappend groups $registers
  }

  foreach group $groups {
    set sum_x 0
    set sum_y 0
    set goal 0.0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      set goal [expr {$goal + [get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise] / [llength $group]}]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set gate [[lindex $group 0] getInst]
    if {[string match ICG* [[$gate getMaster] getName]]} {
      set goal [expr {$goal - ([branch_mean $gate] - $median)}]
    }
    set tap $driver
    set tap_net $net
    while {1} {
      lassign [$tap getLocation] tap_x tap_y
      lassign [detour $tap_x $tap_y $x $y] path length
      set count [expr {int(ceil(double($length) / $wire_step))}]
      set output [expr {[$tap findITerm Y] ne "NULL" ? "Y" : "GCLK"}]
      set arrival [get_property [get_pins [$tap getName]/$output] arrival_max_rise]
      set upstream [expr {[$tap findITerm A] ne "NULL" ? [driver_of $tap] : "NULL"}]
      if {$arrival + $count * $stage_ps <= $goal || $upstream eq "NULL" || [string match clkbuf_trunk_* [$upstream getName]]} {
        break
      }
      set tap $upstream
      set tap_net [[$tap findITerm Y] getNet]
    }
    set feed $tap_net
    for {set stage 1} {$stage <= $count} {incr stage} {
      set feed [trunk_buffer $feed {*}[along $path [expr {$stage * $length / $count}]] feed]
    }
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $feed
    }
    if {![string match ICG* [[$gate getMaster] getName]]} {
      lappend feed_leaves clkbuf_feed_[expr {$trunk_count - 1}]
    }
    puts [format "%s: %d clock pins of %s at %.1f ps, fed from %s along %.1f um through %d buffers" \
      [[[lindex $group 0] getInst] getName] [llength $group] [$net getName] $goal [$tap getName] \
      [ord::dbu_to_microns $length] $count]
  }
}

# LEAF BALANCE
# The tree's wire repair buffers long branches after they are balanced, so the leaves across the
# strip came up to 100 ps after the median register, and others 50 ps before it. Each leaf of the
# ungated tree further than CLOCK_LEAF_TOLERANCE_PS from the median is corrected one stage a round:
# an early one gets delay buffers at its input, and a late one is fed again from an earlier buffer of
# its branch through a chain laid along the way. Feeding a far leaf loads the buffer that feeds it,
# so every leaf is measured again after each round, and a round that feeds a leaf again changes
# nothing else. Delay buffers at a leaf's input leave the load upstream as it was.
# The leaves behind clock gates and the ends of the long register feeds are balanced too. Left out,
# the gated crossbar leaves came 37 ps early and a feed to the west strip 98 ps late.
proc leaf_mean {leaf} {
  set total 0.0
  set count 0
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {![catch {get_property $pin arrival_max_rise} arrival] && [string is double -strict $arrival]} {
        set total [expr {$total + $arrival}]
        incr count
      }
    }
  }
  return [expr {$count ? $total / $count : 0.0}]
}

proc chain_buffer {name net x y} {
  global block trunk_master
  set buffer [odb::dbInst_create $block $trunk_master $name]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  return $output
}

set tolerance $::env(CLOCK_LEAF_TOLERANCE_PS)
set stage_ps $::env(CLOCK_TRUNK_STAGE_PS)
set segment [ord::microns_to_dbu $::env(CLOCK_TRUNK_STEP)]
# The banks' own clock buffers count as leaves. Leaves of the APB clock are left out.
set core_sinks [dict create]
foreach pin [all_registers -clock_pins -rise_clock [get_clocks $::env(CTS_CLOCK_PORT)]] {
  set iterm [lindex [sta::sta_to_db_pin $pin] 0]
  if {$iterm ne "NULL"} {
    dict set core_sinks [$iterm getId] 1
  }
}
set leaves $feed_leaves
foreach inst [$block getInsts] {
  if {[string match clkbuf_macro_* [$inst getName]]} {
    lappend leaves [$inst getName]
    continue
  }
  if {![string match $::env(CLOCK_BALANCE_LEAVES) [$inst getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[dict exists $core_sinks [$iterm getId]]} {
      lappend leaves [$inst getName]
      break
    }
  }
}

# Buffers of a feed chain that a new feed left without loads
proc drop_unloaded {inst} {
  global block
  while {$inst ne "NULL" && [string match clk*_* [$inst getName]] && [$inst findITerm A] ne "NULL"} {
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getITerms]] > 1} {
      return
    }
    set upstream [driver_of $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    set inst $upstream
  }
}

set chains [dict create]
set fed [dict create]
for {set round 0} {$round < 16} {incr round} {
  estimate_parasitics -placement
  set median [register_median]
  set changed 0
  set offsets [dict create]
  set feeding 0
  foreach name $leaves {
    set offset [expr {[leaf_mean [$block findInst $name]] - $median}]
    dict set offsets $name $offset
    set count [expr {[dict exists $chains $name] ? [dict get $chains $name] : 0}]
    set least [expr {[dict exists $fed $name] ? [dict get $fed $name] : 0}]
    if {$offset > $tolerance && $count <= $least && ![dict exists $fed $name]} {
      set feeding 1
    }
  }
  foreach name $leaves {
    set leaf [$block findInst $name]
    set offset [dict get $offsets $name]
    if {abs($offset) <= $tolerance} {
      continue
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    set count [expr {[dict exists $chains $name] ? [dict get $chains $name] : 0}]
    set least [expr {[dict exists $fed $name] ? [dict get $fed $name] : 0}]
    set steps [expr {max(-1, min(1, round(-$offset / $stage_ps)))}]
    set refeed [expr {$offset > $tolerance && $count <= $least && ![dict exists $fed $name]}]
    if {$feeding && !$refeed} {
      continue
    }
    if {$steps > 0} {
      set net [[$leaf findITerm A] getNet]
      [$leaf findITerm A] disconnect
      for {set stage $count} {$stage < $count + $steps} {incr stage} {
        set net [chain_buffer clkdelay_${name}_$stage $net $leaf_x $leaf_y]
      }
      [$leaf findITerm A] connect $net
      dict set chains $name [expr {$count + $steps}]
      puts [format "%s: %.1f ps early, %d delay buffers added" $name [expr {-$offset}] $steps]
      set changed 1
    } elseif {$count > $least} {
      set steps [expr {max($steps, $least - $count)}]
      for {set stage [expr {$count - 1}]} {$stage >= $count + $steps} {incr stage -1} {
        set buffer [$block findInst clkdelay_${name}_$stage]
        set input [[$buffer findITerm A] getNet]
        set output [[$buffer findITerm Y] getNet]
        foreach iterm [$output getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input
          }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
      }
      dict set chains $name [expr {$count + $steps}]
      puts [format "%s: %.1f ps late, %d delay buffers removed" $name $offset [expr {-$steps}]]
      set changed 1
    } elseif {![dict exists $fed $name]} {
      # The latest buffer up the branch from which a chain, a buffer every CLOCK_TRUNK_STEP along the path
      # round the partitions, still arrives in time, counting the wire as the bank feeds do
      set goal [expr {[get_property [get_pins $name/A] arrival_max_rise] - $offset}]
      set tap NULL
      set inst [driver_of $leaf]
      # The trunk's own buffers lie ahead of the root delay, which the chain would then miss.
      while {$inst ne "NULL" && [$inst findITerm A] ne "NULL" && ![string match clkbuf_trunk_* [$inst getName]]} {
        lassign [$inst getLocation] tap_x tap_y
        lassign [detour $tap_x $tap_y $leaf_x $leaf_y] path distance
        set needed [expr {max(1, int(ceil(double($distance) / $segment)))}]
        set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
        if {$arrival + $::env(MACRO_CLOCK_FEED_PS_PER_UM) * [ord::dbu_to_microns $distance] + $stage_ps <= $goal} {
          set tap $inst
          break
        }
        set inst [driver_of $inst]
      }
      if {$tap eq "NULL"} {
        puts [format "%s: %.1f ps late, and no buffer up its branch is early enough" $name $offset]
        dict set fed $name 0
        continue
      }
      set net [[$tap findITerm Y] getNet]
      set old_driver [driver_of $leaf]
      [$leaf findITerm A] disconnect
      drop_unloaded $old_driver
      for {set stage 0} {$stage < $needed} {incr stage} {
        set net [chain_buffer clkdelay_${name}_$stage $net {*}[along $path [expr {$stage * $distance / $needed}]]]
        if {$trunk_rule ne "NULL"} {
          $net setNonDefaultRule $trunk_rule
        }
      }
      [$leaf findITerm A] connect $net
      dict set chains $name $needed
      dict set fed $name $needed
      puts [format "%s: %.1f ps late, fed from %s, %.1f um away, through %d buffers" $name $offset [$tap getName] \
        [ord::dbu_to_microns $distance] $needed]
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
}
estimate_parasitics -placement
set median [register_median]
set spread {}
foreach name $leaves {
  lappend spread [expr {[leaf_mean [$block findInst $name]] - $median}]
}
puts [format "leaf balance: %d leaves from %.1f to %.1f ps about the median register" [llength $leaves] \
  [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]

# TOP ROOT DELAY
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set partition_arrivals {}
foreach iterm $partition_clocks {
  set inst [$iterm getInst]
  set pin [get_pins [$inst getName]/$::env(CTS_CLOCK_PORT)]
  set arrival [expr {[get_property $pin arrival_max_rise] + [view_latency [[$inst getMaster] getName]]}]
  lappend partition_arrivals $arrival
  puts [format "%s: registers at %.1f ps" [$inst getName] $arrival]
}

# A partition whose registers come a stage or more before the latest gets delay buffers at its clock pin.
set latest [tcl::mathfunc::max {*}$partition_arrivals]
foreach iterm $partition_clocks arrival $partition_arrivals {
  set count [expr {round(($latest - $arrival) / $::env(CLOCK_TRUNK_STAGE_PS))}]
  if {$count == 0} {
    continue
  }
  set name [[$iterm getInst] getName]
  set box [$iterm getBBox]
  set net [$iterm getNet]
  $iterm disconnect
  for {set stage 0} {$stage < $count} {incr stage} {
    set buffer [odb::dbInst_create $block $trunk_master clkdelay_${name}_$stage]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block clknet_${name}_$stage]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set net $output
  }
  $iterm connect $net
  puts "$name: $count delay buffers at its clock pin"
}
estimate_parasitics -placement
set partition_arrivals {}
foreach iterm $partition_clocks {
  set inst [$iterm getInst]
  set pin [get_pins [$inst getName]/$::env(CTS_CLOCK_PORT)]
  lappend partition_arrivals [expr {[get_property $pin arrival_max_rise] + [view_latency [[$inst getMaster] getName]]}]
}
set top_arrivals {}
foreach pin [all_registers -clock_pins -rise_clock [get_clocks $::env(CTS_CLOCK_PORT)]] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in [env_list PARTITION_MASTERS]} {
    continue
  }
  if {![catch {get_property $pin arrival_max_rise} arrival] && [string is double -strict $arrival]} {
    lappend top_arrivals $arrival
  }
}
set partition_mean [expr {[tcl::mathop::+ {*}$partition_arrivals] / [llength $partition_arrivals]}]
set top_mean [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]
set shortfall [expr {$partition_mean - $top_mean}]
set root_delays [expr {max(0, round($shortfall / $::env(CLOCK_TRUNK_STAGE_PS)))}]
puts [format "partition registers at %.1f ps, top sinks at %.1f ps: %d delay buffers at the top's root" \
  $partition_mean $top_mean $root_delays]

# The top's tree is every load of the root buffer's net except the trunk. The delay buffers stand in a
# row along the south edge, CLOCK_ROOT_DELAY_STEP apart, because stacked beside the trunk's first
# buffer they drew VSS 1.73% down at the clock pin.
if {$root_delays > 0} {
  set net $root_net
  set delay_step [ord::microns_to_dbu $::env(CLOCK_ROOT_DELAY_STEP)]
  for {set index 0} {$index < $root_delays} {incr index} {
    set buffer [odb::dbInst_create $block $trunk_master clkdelay_root_$index]
    $buffer setLocation [expr {$port_x - ($index + 1) * $delay_step}] [expr {$port_y + [ord::microns_to_dbu 5]}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block clknet_root_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set net $output
  }
  foreach iterm $tree_loads {
    $iterm disconnect
    $iterm connect $net
  }
}

# BANKS
# Each bank hangs on the nearest trunk buffer through a chain of delay buffers beside its clock pin, long
# enough that its clock meets the median of the top's flops. The register tree has no leaf near the
# north banks, and one long wire from it clocked them up to 170 ps late.
if {[info exists feed_macros]} {
  estimate_parasitics -placement
  set flop_arrivals {}
  foreach pin [all_registers -clock_pins -rise_clock [get_clocks $::env(CTS_CLOCK_PORT)]] {
    if {![[[[lindex [sta::sta_to_db_pin $pin] 0] getInst] getMaster] isBlock]} {
      lappend flop_arrivals [get_property $pin arrival_max_rise]
    }
  }
  set flop_arrivals [lsort -real $flop_arrivals]
  set target [lindex $flop_arrivals [expr {[llength $flop_arrivals] / 2}]]
  set taps {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_trunk_* [$inst getName]]} {
      lappend taps $inst [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    }
  }
  set index 0
  dict for {name pins} $feed_macros {
    set box [[lindex $pins 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest {}
    foreach {tap arrival} $taps {
      lassign [$tap getLocation] tap_x tap_y
      set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $tap
        set best $distance
        set tap_arrival $arrival
      }
    }
    set wire [expr {$::env(MACRO_CLOCK_FEED_PS_PER_UM) * [ord::dbu_to_microns $best]}]
    set count [expr {max(1, round(($target - $tap_arrival - $wire) / $::env(CLOCK_TRUNK_STAGE_PS)))}]
    set net [[$nearest findITerm Y] getNet]
    for {set stage 0} {$stage < $count} {incr stage} {
      set buffer [odb::dbInst_create $block $trunk_master clkdelay_${name}_$stage]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block clknet_${name}_$stage]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      set net $output
    }
    foreach iterm $pins {
      $iterm connect $net
    }
    puts [format "%s: %d delay buffers from %s, %.1f um away, for flops at %.1f ps" $name $count [$nearest getName] \
      [ord::dbu_to_microns $best] $target]
  }
}


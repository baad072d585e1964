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
foreach iterm $macro_clocks {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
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
  foreach output [$nearest getITerms] {
    if {[$output isOutputSignal]} {
      $iterm connect [$output getNet]
      puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [[$output getNet] getName], [ord::dbu_to_microns $best] um away"
    }
  }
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

source $::env(FLOW_DIR)/scripts/open.tcl

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "CHECK FAILED: $message"
}

# CONSTRAINTS
read_db $stage_dir/4_2_stitched.odb
read_corner_libs ss
if {[catch {setup_timing} message]} {
  fail "constraints: $message"
}
setup_layers
estimate_parasitics -placement

# Spare flops keep their clock on a tie cell until an ECO uses them. They are the one kind of
# unclocked register that passes.
proc spare_clock_tied {name} {
  if {![regexp {^(spare_[^/]+)/(\w+)$} $name -> inst_name pin_name]} {
    return 0
  }
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL" || [set net [[$inst findITerm $pin_name] getNet]] eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

utl::teeStringBegin
check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks
set setup_log [utl::teeStringEnd]
set unclocked ""
foreach line [concat [split $setup_log "\n"] {""}] {
  if {$unclocked ne "" && [regexp {^\s+(\S+)$} $line -> pin]} {
    if {![spare_clock_tied $pin]} {
      fail "check_setup: $unclocked ($pin is no spare flop on a tie cell)"
      set unclocked ""
    }
    continue
  }
  set unclocked ""
  if {[regexp {unclocked register/latch pins} $line]} {
    set unclocked $line
  } elseif {[regexp -nocase {warning|error|unconstrained|no clock|loop} $line]} {
    fail "check_setup: $line"
  }
}

# An endpoint without a clocked check passes only where a set_max_delay bounds it, as at the top's
# scan inputs in functional mode, whose first scan flops and partition pins see scan_en held at 0.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set setup_log [utl::teeStringEnd]
foreach line [split $setup_log "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    if {[regexp -nocase {warning|error} $line] && ![regexp {unconstrained endpoints} $line]} {
      fail "check_setup: $line"
    }
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1 || [llength [find_timing_paths -to $pin -path_delay max]] == 0} {
    fail "check_setup: unconstrained endpoint $name"
  }
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  # SRAMs sit on the placement grid, hardened partitions on the manufacturing grid and the tracks.
  if {[[$inst getMaster] getName] in $::env(MACRO_NAMES)} {
    if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
      fail "macro $name is off the placement grid"
    }
  } elseif {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    fail "partition $name is off the manufacturing grid"
  }
  foreach other $macros {
    set rect [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$rect xMax] && [$rect xMin] < [$box xMax] && [$box yMin] < [$rect yMax] && [$rect yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 10} {
  fail "$unconnected supply pins unconnected in all"
}
foreach net {VDD VSS} {
  # Cells are not legal yet, so only the grid and fixed instances are traced.
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "power grid $net: $message"
  }
}

report_stage 4_gplace
if {[llength $failures] > 0} {
  puts "[llength $failures] placement checks failed"
  exit 1
}
puts "Placement checks passed"
save_stage 4_gplace.odb

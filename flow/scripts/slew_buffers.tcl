# SLEW BUFFERS ALONG LONG WIRES
# A pin that stays near the slew limit whatever its driver sits at the end of a wire too long for any
# drive strength. Its net is split by ECO_SLEW_BUFFER cells spaced evenly along the path from the
# driver's pin, one for every ECO_SLEW_BUFFER_STEP um. The path goes round the partitions.
source $::env(FLOW_DIR)/scripts/clock_paths.tcl

# Pins over the design's current max_transition, from the timer's own report
proc slew_pins {report} {
  report_check_types -max_slew -violators -no_line_splits > $report
  set handle [open $report]
  set pins {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $handle
  return $pins
}

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc pin_iterm {pin} {
  set split [string last / $pin]
  set inst [[ord::get_db_block] findInst [db_name [string range $pin 0 [expr {$split - 1}]]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $pin [expr {$split + 1}] end]]
}

# A partition's origin lies up to 80 um from its pins, so paths run between pin shapes.
proc pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Returns the inserted buffers
proc buffer_far_loads {pins prefix} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $::env(ECO_SLEW_BUFFER)]
  set buffer_step [ord::microns_to_dbu $::env(ECO_SLEW_BUFFER_STEP)]
  set far_loads [dict create]
  foreach pin $pins {
    set iterm [pin_iterm $pin]
    if {$iterm ne "NULL" && [$iterm isInputSignal]} {
      dict lappend far_loads [$iterm getNet] $iterm
    }
  }
  set buffers {}
  dict for {net loads} $far_loads {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [pin_xy $driver] driver_x driver_y
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      lassign [pin_xy $iterm] x y
      incr sum_x $x
      incr sum_y $y
    }
    lassign [detour $driver_x $driver_y [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]] path length
    set count [expr {max(1, int(ceil(double($length) / $buffer_step)) - 1)}]
    set feed $net
    for {set stage 1} {$stage <= $count} {incr stage} {
      lassign [along $path [expr {$stage * $length / ($count + 1)}]] x y
      set index [llength $buffers]
      set buffer [odb::dbInst_create $block $buffer_master ${prefix}_buffer_$index]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set slew_net [odb::dbNet_create $block ${prefix}_net_$index]
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $slew_net
      set feed $slew_net
      lappend buffers $buffer
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $feed
    }
    puts [format "%s: %s, %d loads %.1f um from %s, %d buffers" $prefix [$net getName] [llength $loads] \
      [ord::dbu_to_microns $length] [[$driver getInst] getName] $count]
  }
  return $buffers
}

# Repair sessions load the slow and the fast corner together, so that hold repair at the fast corner keeps
# setup at the slow one. Reports and views still load one corner a session.
proc load_corners {odb corners} {
  read_db $::env(STAGE_DIR)/$odb
  define_corners {*}$corners
  # The kit's libraries put timing groups on some output pins, and its fast libraries
  # have arcs that the slow ones lack.
  suppress_message STA 1212
  suppress_message STA 1111
  set first 1
  foreach corner $corners {
    set upper [string toupper $corner]
    foreach lib [concat $::env(${upper}_LIBS) [corner_macro_libs $corner $first] [env_list PARTITION_LIBS_${upper}]] {
      read_liberty -corner $corner $lib
    }
    set first 0
  }
}

# The macros have one view for every corner. A second corner reads a copy under its own library name,
# since a library name can be loaded only once.
proc corner_macro_libs {corner first} {
  if {$first} {
    return $::env(MACRO_LIBS)
  }
  set copies {}
  foreach lib $::env(MACRO_LIBS) {
    set copy $::env(LIB_CACHE)/[file rootname [file tail $lib]]_$corner.lib
    if {![file exists $copy]} {
      set handle [open $lib]
      set text [read $handle]
      close $handle
      regsub {library\s*\(\s*([^ )]+)\s*\)} $text "library (\\1_$corner)" text
      set handle [open $copy.tmp w]
      puts -nonewline $handle $text
      close $handle
      file rename -force $copy.tmp $copy
    }
    lappend copies $copy
  }
  return $copies
}

# Constraints after the tree: propagated clocks and port budgets from the mean register arrival.
proc setup_clocked_timing {sdc} {
  set ::clock_tree_built 1
  read_constraints $sdc
  source $::env(SET_RC_TCL)
  set_wire_rc -clock -layer M5
}

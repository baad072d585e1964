source $::env(FLOW_DIR)/scripts/open.tcl

set corner $::env(VIEW_CORNER)
set views $stage_dir/views
set libraries [dict get {slow ss typical tt fast ff} $corner]

# TIMING MODEL
# The model is written from a copy of the constraints without set_driving_cell, since write_timing_model
# would count the driver into every arc. The top brings its own drivers.
load_stage final.odb $libraries
set handle [open $::env(SDC_FUNC)]
set constraints [regsub -all -line {^\s*set_driving_cell .*$} [read $handle] {}]
close $handle
set view_sdc $views/${design}_view.sdc
set handle [open $view_sdc w]
puts -nonewline $handle $constraints
close $handle
set ::clock_tree_built 1
read_constraints $view_sdc
read_spef $stage_dir/final.spef
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib.tmp
file rename -force $views/${design}_$corner.lib.tmp $views/${design}_$corner.lib

# ABSTRACT, NETLIST AND PARASITICS
# Every layer that the block uses is closed to the top, which routes over it on M7 and above.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef.tmp
  file rename -force $views/$design.lef.tmp $views/$design.lef
  file copy -force $stage_dir/final.v $views/$design.v
  file copy -force $stage_dir/final.spef $views/$design.spef
}

source $::env(FLOW_DIR)/scripts/open.tcl

set corner $::env(VIEW_CORNER)
set views $stage_dir/views
set libraries [dict get {slow ss typical tt fast ff} $corner]

# TIMING MODEL
# The constraints leave the clock port undriven for a timing view, since the
# driver would otherwise be counted into every arc.
load_stage 5_place.odb $libraries
set ::env(SMC_TIMING_VIEW) 1
read_constraints $::env(SDC_FUNC)
source $::env(SET_RC_TCL)
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib.tmp
file rename -force $views/${design}_$corner.lib.tmp $views/${design}_$corner.lib

# ABSTRACT
# Every layer that the block uses is closed to the top, which routes over it on M7 and above.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef.tmp
  file rename -force $views/$design.lef.tmp $views/$design.lef
}

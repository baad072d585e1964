source $::env(FLOW_DIR)/scripts/open.tcl

# Masters without Liberty are expected here: only sizes are needed.
suppress_message ORD 2011
read_platform_lefs
read_verilog $stage_dir/1_synth.v
link_design $design

# AREA
# Flops count at the size of their scan twin, since they are swapped after the floorplan.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive flavour]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# A partition is square at its target utilization. The top is built around its
# parts: two engines and the expander with two channels in height, two engines
# and the bank row with two gaps in width, each with an inset at both edges.
set grid 0.54
set margin $::env(CORE_MARGIN)
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 2 "no master $name for the outline"
  }
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
if {$::env(OUTLINE) eq "parts"} {
  lassign [master_size $::env(ENGINE_MASTER)] engine_width engine_height
  lassign [master_size $::env(EXPANDER_MASTER)] expander_width expander_height
  lassign [master_size $::env(BANK_MASTER)] bank_width bank_height
  set inset $::env(PARTITION_INSET)
  set bank_row [expr {4 * $bank_width + 2 * $::env(BANK_PAIR_CHANNEL) + $::env(BANK_BACK_GAP)}]
  set die_width [expr {2 * $engine_width + $bank_row + 2 * $::env(ENGINE_GAP) + 2 * $inset}]
  set die_height [expr {2 * $engine_height + $expander_height + 2 * $::env(PARTITION_CHANNEL) + 2 * $inset}]
  set die_width [expr {$grid * ceil($die_width / $grid)}]
  set die_height [expr {$grid * ceil($die_height / $grid)}]
  set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
  if {$aspect > 1.3} {
    utl::error FLW 3 [format "outline %.2f x %.2f um has an aspect ratio of %.2f, above 1.3" $die_width $die_height $aspect]
  }
} else {
  set target [expr {$::env(CORE_UTILIZATION) / 100.0}]
  set needed [expr {($cell_area * $::env(GROWTH_ALLOWANCE) + $macro_area) / $target}]
  set core_side [expr {$grid * ceil(sqrt($needed) / $grid)}]
  if {$::env(DIE_SIDE) ne ""} {
    set core_side [expr {$::env(DIE_SIDE) - 2 * $margin}]
  }
  set die_width [expr {$core_side + 2 * $margin}]
  set die_height $die_width
}
set core_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}]
set start_utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "Cells %.1f um2, macros %.1f um2, die %.2f x %.2f um, utilization at start %.1f%%" \
  $cell_area $macro_area $die_width $die_height $start_utilization]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS_TCL)

# DERIVED SETTINGS
set settings [open $stage_dir/floorplan.cfg w]
puts $settings [format "DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts $settings [format "CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
puts $settings [format "SYNTH_CELL_AREA = %.1f" $cell_area]
puts $settings [format "MACRO_AREA = %.1f" $macro_area]
puts $settings [format "START_UTILIZATION = %.1f" $start_utilization]
close $settings

save_stage 2_1_outline.odb

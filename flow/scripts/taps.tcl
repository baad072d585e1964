source $::env(FLOW_DIR)/scripts/open.tcl

read_db $stage_dir/2_3_scan.odb

# ROWS AND TAPS
# Rows are cut under each macro and its halo, the hard keep-out.
set halo $::env(MACRO_HALO)
tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo \
  -halo_width_y $halo

# SUPPLIES
connect_supplies

report_design_area
save_stage 2_floorplan.odb

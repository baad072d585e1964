source $::env(FLOW_DIR)/scripts/open.tcl

load_stage 3_pdn.odb
setup_timing
setup_layers

# PORT BUFFERS
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
global_placement \
  -density $::env(PLACE_DENSITY) \
  -timing_driven \
  -routability_driven \
  -pad_left 1 -pad_right 1

connect_supplies
estimate_parasitics -placement
report_stage 4_gplace
save_stage 4_1_gplace.odb

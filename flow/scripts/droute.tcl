source $::env(FLOW_DIR)/scripts/open.tcl

read_db $stage_dir/7_1_groute.odb
setup_layers
set reports $stage_dir/reports

# DETAILED ROUTE
detailed_route \
  -output_drc $reports/7_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

save_stage 7_2_droute.odb

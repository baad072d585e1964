source $::env(FLOW_DIR)/scripts/open.tcl

# FILL
# Plain fill cells of every flavour, since each row segment takes the implant of its neighbours.
# A decap cell dropped between finished wires can break spacing to them.
load_stage 7_3_eco.odb
filler_placement $::env(FILL_CELLS)
check_placement -verbose
connect_supplies
save_stage final.odb

source $::env(FLOW_DIR)/scripts/open.tcl

read_db $stage_dir/2_floorplan.odb

# SUPPLIES
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M5 and M6 straps over the top's own cells and the banks,
# M7 straps across the die, and an M8 and M9 mesh that is fed from the bumps.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch $::env(PDN_M7_PITCH) -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.2 -spacing 1.3 -pitch $::env(PDN_MESH_PITCH) -offset 5.0
# At a 5 um pitch every bump pad covers whole M9 straps of its own rail, so the bumps need no extra metal.
add_pdn_stripe -grid core -layer M9 -width 1.2 -spacing 1.3 -pitch $::env(PDN_MESH_PITCH) \
  -offset $::env(PDN_M9_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The deck wants wider via spacing above M6 than pdngen's default arrays give.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# BANKS
# Their supply pins are M4 straps, crossed here by M5 straps. The core grid stops PDN_MACRO_HALO short
# of a macro, a rail pitch inside the placement halo, so the rail of the last row before the halo keeps
# its vias to the M5 straps.
set halo [lrepeat 4 $::env(PDN_MACRO_HALO)]
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $::env(BANK_MASTER) -halo $halo
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.9
add_pdn_stripe -grid banks -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078

# PARTITIONS
# Their M6 supply pins are reached from the M8 mesh and the M7 straps by stacked vias.
define_pdn_grid -name partitions -voltage_domains CORE -macro \
  -cells [list $::env(ENGINE_MASTER) $::env(EXPANDER_MASTER)] -halo $halo
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn.odb

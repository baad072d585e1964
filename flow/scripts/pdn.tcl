source $::env(FLOW_DIR)/scripts/open.tcl

read_db $stage_dir/2_floorplan.odb

# SUPPLIES
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 follow the rails, M5 and M6 straps carry the supply, and M6 is brought out as pins.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The M5 pairs are centered on the core, so that rows at either edge are as close to a strap as
# those in the middle. With the first pair at the west edge, the clock pin's delay buffers at the
# east edge fed over 4.5 um of M2 rail and dropped 3.9 mV. At a 5.4 um pitch the clock buffers
# between two pairs still dropped 3.8 mV on their M2 rails, so the pitch is 2.7 um.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / [$block getDbUnitsPerMicron]}]
set strap_pitch 2.7
set pair_width [expr {0.12 + 0.072 + 0.12}]
set pairs [expr {int(($core_width - $pair_width) / $strap_pitch) + 1}]
set m5_offset [format %.3f [expr {($core_width - ($pairs - 1) * $strap_pitch - $pair_width) / 2}]]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The register files have M4 straps only, so M5 straps cross each one. At a 2.16 um pitch the
# 2 mW of each file dropped 4.7 mV on its own M4 straps, and 3.0 mV at 1.08 um with one cut
# a crossing. Straps of 0.216 um take two cuts on each M4 strap.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [[$inst getMaster] getName]
  }
}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [lsort -unique $macros] \
  -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.072 -pitch 1.08 -offset 0.45
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn.odb

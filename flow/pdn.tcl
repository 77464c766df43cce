# ----------------------------------------------------------------------------
# pdn.tcl  Power grid: rails, M5/M6 straps, M8/M9 mesh
# ----------------------------------------------------------------------------

read_db $::env(RESULTS_DIR)/2_floorplan.odb
source flow/setup.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Lower straps
set strap_pitch $::env(PDN_STRAP_PITCH)
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_M6_PITCH) -offset 0.5

# Upper mesh
# The straps of each rail on M7, M8 and M9 share one pitch and line up, so
# every bump site lies on a crossing of its own rail.
set mesh_pitch $::env(PDN_MESH_PITCH)
if {fmod($::env(PDN_FEED_PITCH), $mesh_pitch) > 1e-6} {
  error "mesh pitch $mesh_pitch does not divide the bump pitch $::env(PDN_FEED_PITCH)"
}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.956 -pitch $mesh_pitch -offset 4.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 1.5   -spacing 1.0   -pitch $mesh_pitch -offset 4.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.5   -spacing 1.0   -pitch $mesh_pitch -offset 4.0 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M7 takes at most 0.64 um across and V6 cuts 45 nm apart, so the straps
# step down through narrow M7 straps instead of a stack from M6 straight
# to M9.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Macro grids
# ============================================================================

# Core M5 straps cross every macro, three of each rail over a FIFO RAM, and
# each M4 supply stripe lands on them.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo 1.0
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db  $::env(RESULTS_DIR)/3_pdn.odb
write_def $::env(RESULTS_DIR)/3_pdn.def

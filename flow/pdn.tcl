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
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 3.056 -pitch [expr {$::env(PDN_FEED_PITCH) / 2.0}] \
  -offset 4.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch [expr {$::env(PDN_FEED_PITCH) / 2.0}] \
  -offset 4.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch [expr {$::env(PDN_FEED_PITCH) / 2.0}] \
  -offset 4.0 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M7 takes at most 0.64 um across and V6 cuts 45 nm apart, so the straps
# step down through narrow M7 straps under the M9 straps instead of a stack
# from M6 straight to M9.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Macro grids
# ============================================================================

# Core M5 straps cross every macro; each M4 supply stripe lands on them.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo 1.0
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db  $::env(RESULTS_DIR)/3_pdn.odb
write_def $::env(RESULTS_DIR)/3_pdn.def

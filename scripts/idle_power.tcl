# ----------------------------------------------------------------------------
# idle_power.tcl  Power of one traced window at the slow corner
# ----------------------------------------------------------------------------

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(POWER_DEF)
read_sdc $::env(SDC_FILE)

# ============================================================================
# Parasitics
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  estimate_parasitics -placement
}

# ============================================================================
# Activity and power
# ============================================================================

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation > $::env(POWER_REPORT).annotation
report_power -format json -digits 6 > $::env(POWER_REPORT)

# ============================================================================
# Clock gates
# ============================================================================

# Toggle density (per second), duty and origin of each gate's pins, as the
# trace annotated them
set gate_report [open $::env(POWER_REPORT).gates w]
foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
  foreach pin_name {ENA SE CLK GCLK} {
    set pin [get_pins [get_full_name $cell]/$pin_name]
    puts $gate_report "[get_full_name $cell] $pin_name [get_property $pin activity]"
  }
}
close $gate_report

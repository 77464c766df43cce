# ----------------------------------------------------------------------------
# setup.tcl  Threads, libraries and scan twins for the layout stages
# ----------------------------------------------------------------------------

set_thread_count $::env(NUM_CORES)

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# Scan twin of a plain flop
# The kit's scan flops have QN only, so a twin exists for the QN flops alone.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([123])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
    return "SDF${edge}x${drive}_${suffix}"
  }
  return ""
}

proc plain_flop {master_name} {
  return [regexp {^DFF} $master_name]
}

# Wire estimates
# The kit leaves M8 and M9 without resistance, which stops grid analysis.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

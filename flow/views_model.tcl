# ----------------------------------------------------------------------------
# views_model.tcl  Liberty timing model of one mode and corner
# ----------------------------------------------------------------------------

set mode   $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)

# One corner a session: with several loaded, the fast model takes the slow
# corner's clock-to-output delays.
foreach lib $::env(VIEWS_LIBS_$corner) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# The mode's constraints without their driving cells, which the model would
# otherwise count into every arc from the clock ports. The top gives the
# real drivers. The constraints set the output loads, so the parasitics are
# read again after them.
read_sdc $::env(VIEWS_MODEL_SDC)
read_spef $::env(VIEWS_SPEF)

report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# Model
set library [current_design]_${mode}_$corner
write_timing_model -library_name $library -cell_name [current_design] $::env(VIEWS_LIB_OUT)
puts "Wrote $::env(VIEWS_LIB_OUT) ($library)"

# ----------------------------------------------------------------------------
# views_extract.tcl  Extraction of the final layout for the views
# ----------------------------------------------------------------------------

foreach lib $::env(VIEWS_LIBS_SS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)

source flow/extract.tcl
extract_layout $::env(VIEWS_SPEF_OUT)

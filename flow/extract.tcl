# ----------------------------------------------------------------------------
# extract.tcl  Extraction of the loaded layout by OpenROAD
# ----------------------------------------------------------------------------

# The router's own extractor counts about 10% more wire capacitance than
# sign-off's from the same rules, most of it on M2 and M3 between crowded
# layers. The layout is therefore written as DEF and extracted by OpenROAD,
# with the kit's rules and via resistances, as sign-off extracts it.
proc extract_layout {spef} {
  set work [file rootname $spef]_extract
  file delete -force $work $spef
  file mkdir $work
  write_def $work/layout.def

  # Extraction script
  # The kit's wire values need the Liberty units, so the libraries are read
  # ahead of them.
  set commands {}
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    lappend commands [list read_lef $lef]
  }
  lappend commands [list read_def $work/layout.def]
  foreach lib $::env(LIB_FILES) {
    lappend commands [list read_liberty $lib]
  }
  lappend commands \
    [list source $::env(PLATFORM_DIR)/setRC.tcl] \
    [list define_process_corner -ext_model_index 0 X] \
    [list extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    [list write_spef $spef]
  set script [open $work/extract.tcl w]
  puts $script [join $commands "\n"]
  close $script

  # Extraction
  set log $work/extract.log
  if {[catch {exec openroad -no_splash -no_init -threads [thread_count] -exit $work/extract.tcl >& $log}]
      || ![file exists $spef]} {
    error "extraction of the layout failed, see $log"
  }
  file delete $work/layout.def

  set input [open $log]
  puts [lindex [regexp -all -inline -line {^\[INFO RCX-0045\].*$} [read $input]] 0]
  close $input

  read_spef $spef
}

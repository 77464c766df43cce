# ----------------------------------------------------------------------------
# synth.tcl  Synthesis of the flat block at the slow corner
# ----------------------------------------------------------------------------

set top      $env(DESIGN_TOP)
set netlist  $env(SYNTH_NETLIST)
set prefix   [file rootname $netlist]
set lib_dir  $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir  $env(FLOW_HOME)/platforms/asap7/lef
set macros   {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}

set_thread_count $env(SYNTH_THREADS)

# ---- Libraries, SS corner --------------------------------------------------
# The first file sets the units (ps, fF), so the macros' views (ns, pF) come last.
foreach vt $env(SYNTH_VT) {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
    }
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
foreach vt $env(SYNTH_VT) {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $lef_dir/$macro.lef
}

# ---- Cell choice -----------------------------------------------------------
# Layout swaps every flop for its scan twin (DFFHQN to SDFH), so flops
# without one, latches and the scan flops themselves stay out.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx*_* DLLx*_* SDF*_* ICG*_*}

# Registers are LVT, logic LVT or RVT.
set_dont_use -quiet {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

# Weak cells that the platform bars from layout too
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# ---- Design rules ----------------------------------------------------------
# Registers keep their names, polarity and duplicates, so that the netlist
# pairs register by register with the RTL in the equivalence checks.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ---- Sources and constraints -----------------------------------------------
set options [list -top $top -ignore_assertions]
if {[info exists env(WINDOW_DEPTH)] && $env(WINDOW_DEPTH) ne ""} {
    lappend options -parameter WINDOW_DEPTH=$env(WINDOW_DEPTH)
}
read_rtl {*}$options {*}$env(RTL_FILES)

read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $env(SYNTH_SDC)

# Root muxes and clock gates are kit cells that the RTL places by hand.
set kit_cells {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell liberty_cell] ne "" && ![get_property $cell is_macro]} {
        lappend kit_cells $cell
    }
}
set_dont_touch $kit_cells
puts "kit cells kept: [llength $kit_cells]"

# ---- Leaf clock gates ------------------------------------------------------
# A level with a leaf gate cell turns every bank of registers that shares a
# load enable into a gate of that cell below its region's gate. Registers
# that the level keeps ungated are named in LEAF_GATE_EXCEPT.
set leaf_gates [expr {[info exists env(LEAF_GATE_CELL)] && $env(LEAF_GATE_CELL) ne ""}]
if {$leaf_gates} {
    unset_dont_use $env(LEAF_GATE_CELL)
    set_clock_gating -cells $env(LEAF_GATE_CELL) -min_bits $env(LEAF_GATE_MIN_BITS) \
        -max_bits $env(LEAF_GATE_MAX_BITS) -except $env(LEAF_GATE_EXCEPT)
}

# ---- Synthesis -------------------------------------------------------------
file delete -force $env(SYNTH_STAGES)
synthesize -effort $env(SYNTH_EFFORT) -stages $env(SYNTH_STAGES)

# ---- Results ---------------------------------------------------------------
report_results                    > ${prefix}_results.txt
report_cell_usage -flat           > ${prefix}_cells.txt
report_estimate -path_count 4     > ${prefix}_estimate.txt
report_checks -path_count 50 -format end > ${prefix}_endpoints.txt
report_checks                     > ${prefix}_worst_path.txt
write_register_record -flat       ${prefix}_registers.tsv
write_netlist $netlist

# The equivalence check of a gated netlist reads the gates as enables by the
# hints, which include the stages.
if {$leaf_gates} {
    file delete -force $env(SYNTH_HINTS)
    write_hints $env(SYNTH_HINTS)
}

# ----------------------------------------------------------------------------
# shift.sdc  Scan shift mode constraints, times in ps and loads in fF
# ----------------------------------------------------------------------------

# ============================================================================
# Clock
# ============================================================================

# scan_clk reaches both roots through the root muxes, so the registers of
# both domains shift on it.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

# ============================================================================
# Mode
# ============================================================================

# Test mode: the root muxes pass scan_clk. scan_en is the tester's, high
# while the chains shift and low for the capture edge, so it is timed as a
# port below instead of being held.
set_case_analysis 1 [get_ports scan_mode]

# The functional clocks are stopped during shift, and the root muxes
# deselect them.
set_case_analysis 0 [get_ports {clk_core clk_mc}]

# ============================================================================
# Derates and port environment
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical view only, so they take twice the derate.
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

# ============================================================================
# scan_clk: scan ports
# ============================================================================

# The tester takes 40% of the scan period on each side, and drives scan_en
# like a scan input. Its tree to every scan mux and clock gate is timed so.
set outside [at_mean_arrival scan_clk]

set_input_delay  {*}$outside -max 4000 [get_ports {scan_in* scan_en}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_in* scan_en}]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0    [get_ports scan_out*]

# ============================================================================
# Functional ports
# ============================================================================

# The functional ports carry no data during shift. They are bounded by one
# scan period instead of a tester budget, so that the shift timing does not
# depend on where their registers sit on the two clock trees.
set inputs  [get_ports {req_* ret_* axi_*} -filter "direction == input"]
set outputs [get_ports {req_* ret_* axi_* irq_error} -filter "direction == output"]

# Held still by the tester, and every scan mux ignores them
set_max_delay 10000 -ignore_clock_latency -from $inputs
# Held still during shift, so no hold check
set_false_path -hold -from $inputs

# They follow the shifting registers, but nothing samples them
set_max_delay 10000 -ignore_clock_latency -to $outputs
# Not sampled during shift, so no hold check
set_false_path -hold -to $outputs

# ============================================================================
# Asynchronous resets
# ============================================================================

# The raw resets stay asynchronous, and scan_mode masks them behind their
# synchronizers.

# Asynchronous, bounded by one scan period
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_core_n rst_mc_n}]
# The first synchronizer stage resolves any arrival, so hold has no meaning
set_false_path -hold -from [get_ports {rst_core_n rst_mc_n}]

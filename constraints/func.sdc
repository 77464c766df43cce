# ----------------------------------------------------------------------------
# func.sdc  Functional mode constraints, times in ps and loads in fF
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk_core -period 1111 [get_ports clk_core]
create_clock -name clk_mc   -period 1000 [get_ports clk_mc]

set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_mc}]
set_clock_uncertainty -hold  8  [get_clocks {clk_core clk_mc}]

# ============================================================================
# Mode
# ============================================================================

# Functional mode: the root muxes pass clk_core and clk_mc, and every scan
# mux and clock gate takes its functional input.
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# The test clock is held low outside test, and the root muxes deselect it.
set_case_analysis 0 [get_ports scan_clk]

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
# clk_core: request, return and interrupt ports
# ============================================================================

set outside [at_mean_arrival clk_core]
set inputs  [get_ports {req_* ret_*} -filter "direction == input"]
set outputs [get_ports {req_* ret_* irq_error} -filter "direction == output"]

set_input_delay  {*}$outside -max 420 $inputs
set_input_delay  {*}$outside -min 0   $inputs
set_output_delay {*}$outside -max 420 $outputs
set_output_delay {*}$outside -min 0   $outputs

# ============================================================================
# clk_mc: AXI read ports
# ============================================================================

set outside [at_mean_arrival clk_mc]
set inputs  [get_ports axi_* -filter "direction == input"]
set outputs [get_ports axi_* -filter "direction == output"]

set_input_delay  {*}$outside -max 400 $inputs
set_input_delay  {*}$outside -min 0   $inputs
set_output_delay {*}$outside -max 400 $outputs
set_output_delay {*}$outside -min 0   $outputs

# ============================================================================
# Scan ports
# ============================================================================

# The scan ports carry no data in this mode, because scan_en = 0 holds every
# scan mux on its functional input. One clk_mc period bounds them in place of
# a tester budget.

# scan_in is held still outside test
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_in*]
# Held still, so no hold check
set_false_path -hold -from [get_ports scan_in*]

# scan_out follows a chain's last flop, but nothing samples it
set_max_delay 1000 -ignore_clock_latency -to [get_ports scan_out*]
# Not sampled, so no hold check
set_false_path -hold -to [get_ports scan_out*]

# ============================================================================
# Asynchronous resets
# ============================================================================

# Each raw reset reaches only the first stage of its two synchronizers, one in
# each domain. The bound is one period of the synchronizing clock.

# rst_core_n into its own domain, asynchronous
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_cells u_clocking.u_core_rst_sync.first_stage*]
# rst_core_n forwarded into clk_mc, asynchronous
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_cells u_clocking.u_mc_core_rst_sync.first_stage*]
# rst_mc_n into its own domain, asynchronous
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_mc_n] -to [get_cells u_clocking.u_mc_rst_sync.first_stage*]
# rst_mc_n forwarded into clk_core, asynchronous
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_mc_n] -to [get_cells u_clocking.u_core_mc_rst_sync.first_stage*]
# The first stage resolves any arrival, so hold has no meaning
set_false_path -hold -from [get_ports {rst_core_n rst_mc_n}]

# ============================================================================
# Crossings between clk_core and clk_mc
# ============================================================================

# Every bound below is 1000 ps, the clk_mc period and the shorter of the two,
# counted without the clock trees. A Gray pointer changes at most once per
# launching period and is sampled once per capturing period, so a skew
# between its bits under both periods lets no capture see two changes at
# once. A held word settles within the same bound, before the pointer that
# releases it.

# AR FIFO write pointer, Gray coded, into its synchronizer on clk_mc
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_issue.ar_wptr_gray*] -to [get_cells u_axi.u_write_pointer_sync.first_stage*]
# Asynchronous clocks: the synchronizer takes either edge, so no hold check
set_false_path -hold -from [get_cells u_issue.ar_wptr_gray*] -to [get_cells u_axi.u_write_pointer_sync.first_stage*]

# AR FIFO words, held from the write until the pointer has crossed
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_issue.ar_words*] -to [get_cells u_axi.ar_word*]
# Held words: hold cannot fail while the pointer lags the write
set_false_path -hold -from [get_cells u_issue.ar_words*] -to [get_cells u_axi.ar_word*]

# AR FIFO read pointer, Gray coded, into its synchronizer on clk_core
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_axi.ar_rptr_gray*] -to [get_cells u_issue.u_read_pointer_sync.first_stage*]
# Asynchronous clocks: the synchronizer takes either edge, so no hold check
set_false_path -hold -from [get_cells u_axi.ar_rptr_gray*] -to [get_cells u_issue.u_read_pointer_sync.first_stage*]

# Read-data FIFO write pointer, Gray coded, into its synchronizer on clk_core
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_axi.r_wptr_gray*] -to [get_cells u_return.u_write_pointer_sync.first_stage*]
# Asynchronous clocks: the synchronizer takes either edge, so no hold check
set_false_path -hold -from [get_cells u_axi.r_wptr_gray*] -to [get_cells u_return.u_write_pointer_sync.first_stage*]

# Beat error flags, held from the write until the pointer has crossed
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_axi.r_err*] -to [get_cells u_return.pending_error*]
# Held flags: hold cannot fail while the pointer lags the write
set_false_path -hold -from [get_cells u_axi.r_err*] -to [get_cells u_return.pending_error*]

Release 2.0: functional-mode constraints at the clocks of the 1 GHz grade

clk_core runs at 1.000 ns and clk_mc at 0.900 ns. Every bound that stands
for one period of a clock follows it: the scan ports and the crossings take
the clk_mc period, and each raw reset the period of the clock that
synchronizes it. Port delays, uncertainty and derates stay as they are, and
the constraints of shift mode do not depend on these clocks.

--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -6,8 +6,8 @@
 # Clocks
 # ============================================================================
 
-create_clock -name clk_core -period 1111 [get_ports clk_core]
-create_clock -name clk_mc   -period 1000 [get_ports clk_mc]
+create_clock -name clk_core -period 1000 [get_ports clk_core]
+create_clock -name clk_mc   -period 900 [get_ports clk_mc]
 
 set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_mc}]
 set_clock_uncertainty -hold  8  [get_clocks {clk_core clk_mc}]
@@ -78,12 +78,12 @@
 # a tester budget.
 
 # scan_in is held still outside test
-set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_in*]
+set_max_delay 900 -ignore_clock_latency -from [get_ports scan_in*]
 # Held still, so no hold check
 set_false_path -hold -from [get_ports scan_in*]
 
 # scan_out follows a chain's last flop, but nothing samples it
-set_max_delay 1000 -ignore_clock_latency -to [get_ports scan_out*]
+set_max_delay 900 -ignore_clock_latency -to [get_ports scan_out*]
 # Not sampled, so no hold check
 set_false_path -hold -to [get_ports scan_out*]
 
@@ -95,13 +95,13 @@
 # each domain. The bound is one period of the synchronizing clock.
 
 # rst_core_n into its own domain, asynchronous
-set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_cells u_clocking.u_core_rst_sync.first_stage*]
+set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_cells u_clocking.u_core_rst_sync.first_stage*]
 # rst_core_n forwarded into clk_mc, asynchronous
-set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_cells u_clocking.u_mc_core_rst_sync.first_stage*]
+set_max_delay 900 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_cells u_clocking.u_mc_core_rst_sync.first_stage*]
 # rst_mc_n into its own domain, asynchronous
-set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_mc_n] -to [get_cells u_clocking.u_mc_rst_sync.first_stage*]
+set_max_delay 900 -ignore_clock_latency -from [get_ports rst_mc_n] -to [get_cells u_clocking.u_mc_rst_sync.first_stage*]
 # rst_mc_n forwarded into clk_core, asynchronous
-set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_mc_n] -to [get_cells u_clocking.u_core_mc_rst_sync.first_stage*]
+set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_mc_n] -to [get_cells u_clocking.u_core_mc_rst_sync.first_stage*]
 # The first stage resolves any arrival, so hold has no meaning
 set_false_path -hold -from [get_ports {rst_core_n rst_mc_n}]
 
@@ -109,7 +109,7 @@
 # Crossings between clk_core and clk_mc
 # ============================================================================
 
-# Every bound below is 1000 ps, the clk_mc period and the shorter of the two,
+# Every bound below is 900 ps, the clk_mc period and the shorter of the two,
 # counted without the clock trees. A Gray pointer changes at most once per
 # launching period and is sampled once per capturing period, so a skew
 # between its bits under both periods lets no capture see two changes at
@@ -117,26 +117,26 @@
 # releases it.
 
 # AR FIFO write pointer, Gray coded, into its synchronizer on clk_mc
-set_max_delay 1000 -ignore_clock_latency -from [get_cells u_issue.ar_wptr_gray*] -to [get_cells u_axi.u_write_pointer_sync.first_stage*]
+set_max_delay 900 -ignore_clock_latency -from [get_cells u_issue.ar_wptr_gray*] -to [get_cells u_axi.u_write_pointer_sync.first_stage*]
 # Asynchronous clocks: the synchronizer takes either edge, so no hold check
 set_false_path -hold -from [get_cells u_issue.ar_wptr_gray*] -to [get_cells u_axi.u_write_pointer_sync.first_stage*]
 
 # AR FIFO words, held from the write until the pointer has crossed
-set_max_delay 1000 -ignore_clock_latency -from [get_cells u_issue.ar_words*] -to [get_cells u_axi.ar_word*]
+set_max_delay 900 -ignore_clock_latency -from [get_cells u_issue.ar_words*] -to [get_cells u_axi.ar_word*]
 # Held words: hold cannot fail while the pointer lags the write
 set_false_path -hold -from [get_cells u_issue.ar_words*] -to [get_cells u_axi.ar_word*]
 
 # AR FIFO read pointer, Gray coded, into its synchronizer on clk_core
-set_max_delay 1000 -ignore_clock_latency -from [get_cells u_axi.ar_rptr_gray*] -to [get_cells u_issue.u_read_pointer_sync.first_stage*]
+set_max_delay 900 -ignore_clock_latency -from [get_cells u_axi.ar_rptr_gray*] -to [get_cells u_issue.u_read_pointer_sync.first_stage*]
 # Asynchronous clocks: the synchronizer takes either edge, so no hold check
 set_false_path -hold -from [get_cells u_axi.ar_rptr_gray*] -to [get_cells u_issue.u_read_pointer_sync.first_stage*]
 
 # Read-data FIFO write pointer, Gray coded, into its synchronizer on clk_core
-set_max_delay 1000 -ignore_clock_latency -from [get_cells u_axi.r_wptr_gray*] -to [get_cells u_return.u_write_pointer_sync.first_stage*]
+set_max_delay 900 -ignore_clock_latency -from [get_cells u_axi.r_wptr_gray*] -to [get_cells u_return.u_write_pointer_sync.first_stage*]
 # Asynchronous clocks: the synchronizer takes either edge, so no hold check
 set_false_path -hold -from [get_cells u_axi.r_wptr_gray*] -to [get_cells u_return.u_write_pointer_sync.first_stage*]
 
 # Beat error flags, held from the write until the pointer has crossed
-set_max_delay 1000 -ignore_clock_latency -from [get_cells u_axi.r_err*] -to [get_cells u_return.pending_error*]
+set_max_delay 900 -ignore_clock_latency -from [get_cells u_axi.r_err*] -to [get_cells u_return.pending_error*]
 # Held flags: hold cannot fail while the pointer lags the write
 set_false_path -hold -from [get_cells u_axi.r_err*] -to [get_cells u_return.pending_error*]

Release 4.1: testbench of the bound on reads outstanding on AXI

Every run checks at each clk_mc edge that the reads the controller model
holds, accepted ARs whose bursts have not completed, plus one while
axi_arvalid is high, are at most AXI_READS_MAX, the 64 bursts of credit.
The count goes on across clk_core resets and is cleared with the
controller's port at a clk_mc reset, whose cut reads never complete. The
count of release 4.0 restarted at the end of each clk_core reset and left
the older reads out, so it passed with 96 reads at the controller.

The last case of reset_core_full, a second clk_core reset in the flush of
a first, now expects the 64 reads of the flush alone at the controller
until the first of them completes, with the FETCH issued after the release
held behind the full AR FIFO. The second reset comes once 32 of its bursts
have gone out, so that it discards old and new bursts together. The new
loop part slow_flush, in the reset_core run and alone with +test=loop and
+loop_part=slow_flush, holds every read for 400 clk_mc cycles and takes the
second reset while all 64 reads of the first flush are at the controller,
late enough that a core side bounded only by its credits would have issued
64 more. Every R beat before those of the FETCH sent through the second
reset must be dropped, and that FETCH must return its own data.

The new wrapper write_edge_probe_tb binds a check to every
fakeregfile_128x64 by module name, so that it finds the macros of a
netlist too. A run fails when a rising edge of wclk falls on no rising
edge of clk_core or clk_mc, or when the write inputs change between write
edges. This catches slice 0 of the read-data FIFO writing on the inverted
axi clock, which changes no port of the design in a simulation without
delays. Sign-off refuses a bench that binds into the design, so the check
stays out of the sign-off bench, as the latency probe does.

--- a/tb/ananke_rbs_tb.sv
+++ b/tb/ananke_rbs_tb.sv
@@ -15,6 +15,10 @@
   localparam int  FIFO_BEATS   = 128;
   localparam int  CREDITS      = FIFO_BEATS / 2;
 
+  // Bound on the reads at the controller, with a presented AR counted, after
+  // any sequence of resets. It equals the loop's burst credits.
+  localparam int  AXI_READS_MAX = 64;
+
   // A two-flop synchronizer acts at exactly the second edge after its pin in
   // simulation, because the testbench moves reset pins clear of every edge
   localparam int  SYNC_EDGES   = 2;
@@ -340,6 +344,10 @@
   longint       counted_first_id   = 0;
   int           outstanding        = 0;
   int           outstanding_max    = 0;
+  int           axi_reads          = 0;
+  int           axi_reads_max      = 0;
+  bit           axi_reads_failed   = 1'b0;
+  longint       bursts_completed   = 0;
   bit           ar_waiting         = 1'b0;
   bit [31:0]    ar_held_address;
   longint       ar_wait_cycles     = 0;
@@ -442,6 +450,17 @@
   always @(posedge clk_mc) if (monitors_on) begin
     bit presenting;
 
+    // Reads that the controller holds, and the AR on the channel. The count
+    // goes on across clk_core resets and ends with the port at a clk_mc reset.
+    axi_reads = memory_reads.size() + int'(axi_arvalid);
+    if (axi_reads > axi_reads_max)
+      axi_reads_max = axi_reads;
+    if (axi_reads > AXI_READS_MAX && !axi_reads_failed) begin
+      axi_reads_failed = 1'b1;
+      fail($sformatf("%0d reads at the controller with axi_arvalid counted, at most %0d allowed",
+                     axi_reads, AXI_READS_MAX));
+    end
+
     // AR valid/ready rules
     if (ar_waiting && !(!rst_mc_n && !axi_arvalid))
       if (!axi_arvalid || axi_araddr != ar_held_address)
@@ -480,6 +499,7 @@
           if (memory_reads[0].id >= counted_first_id && outstanding > 0)
             outstanding--;
           void'(memory_reads.pop_front());
+          bursts_completed++;
           memory_beat = 0;
         end else begin
           memory_beat = 1;
@@ -2271,16 +2291,31 @@
   // again with the last of them held on AR by axi_arready. The flush drops
   // every beat of those reads, and the FETCH waiting on req_data through the
   // reset returns complete and good. Last, a second reset falls in the flush
-  // of a first, when the controller holds the flush's reads and those of a
-  // FETCH issued after the release, more than the credits together.
+  // of a first. The 64 reads of the flush keep the FETCH issued after the
+  // release behind the full AR FIFO, and each of its bursts goes out only as
+  // an old one completes, so the second reset discards old and new bursts.
   localparam int LOOP_FLUSH_LATENCY = 300;
 
+  function automatic int reads_before(longint first_id);
+    int count;
+    count = 0;
+    foreach (memory_reads[i])
+      if (memory_reads[i].id < first_id)
+        count++;
+    return count;
+  endfunction
+
   task automatic loop_reset_core_full();
     bit [63:0] fetch;
     longint    beats_before;
     longint    errors_before;
     longint    start;
+    longint    first_new;
+    longint    presented;
+    longint    completed;
     int        reads;
+    int        most;
+    int        old_reads;
     loop_part_begin("reset_core_full");
     fetch = fetch_packet(LOOP_STREAM, LOOP_REFERENCE, 9, 9, 16'h0003);
     for (int round = 0; round < 2; round++) begin
@@ -2327,16 +2362,42 @@
     wait_loop_full();
     random_phase();
     reset_core_pulse(fetch_packet(LOOP_STREAM, LOOP_REFERENCE, 0, 4, 16'hFFFF));
-    start = core_cycle;
-    while (memory_reads.size() < CREDITS + CREDITS / 2) begin
+    first_new = next_request_id;
+    presented = ar_total;
+    completed = bursts_completed;
+    most      = 0;
+    start     = core_cycle;
+    while (bursts_completed == completed) begin
       @(posedge clk_core);
+      if (memory_reads.size() + int'(axi_arvalid) > most)
+        most = memory_reads.size() + int'(axi_arvalid);
       if (core_cycle - start > 2000) begin
-        fail($sformatf("reset_core_full: %0d reads at the controller in the flush, %0d expected",
-                       memory_reads.size(), CREDITS + CREDITS / 2));
+        fail("reset_core_full: no read of the flush completed");
         abort_run();
       end
     end
-    reads = memory_reads.size();
+    $display("reset_core_full: %0d reads at the controller in the flush, %0d ARs presented before the first completed",
+             most, ar_total - presented);
+    if (most != CREDITS || ar_total != presented)
+      fail($sformatf("reset_core_full: %0d reads at the controller in the flush and %0d ARs presented before the first completed, %0d and 0 expected",
+                     most, ar_total - presented, CREDITS));
+
+    // New bursts for half of the old ones
+    while (ar_total - presented < CREDITS / 2) begin
+      @(posedge clk_core);
+      if (core_cycle - start > 4000) begin
+        fail($sformatf("reset_core_full: %0d ARs presented in the flush, %0d expected", ar_total - presented,
+                       CREDITS / 2));
+        abort_run();
+      end
+    end
+    reads     = memory_reads.size() + int'(axi_arvalid);
+    old_reads = reads_before(first_new);
+    $display("reset_core_full: second reset with %0d reads at the controller, %0d of the flush and %0d after it",
+             reads, old_reads, reads - old_reads);
+    if (old_reads == 0 || old_reads == reads)
+      fail($sformatf("reset_core_full: %0d reads at the controller, %0d of them of the flush, a mix expected",
+                     reads, old_reads));
     random_phase();
     core_reset_begin();
     requests.send(fetch);
@@ -2353,6 +2414,71 @@
     loop_part_end("reset_core_full");
   endtask
 
+  // A controller that holds every read 400 clk_mc cycles. A clk_core reset
+  // with the loop full starts a flush of 64 reads, and a FETCH of 64 bursts
+  // waits on req_data through it. The second reset comes while every read of
+  // the flush is still at the controller, late enough that a core unbounded
+  // by the AXI side would have issued that whole FETCH too. Every R beat
+  // taken before the new FETCH's is dropped, and the FETCH sent through the
+  // second reset returns its own data.
+  localparam int SLOW_FLUSH_LATENCY = 400;
+  localparam int SLOW_FLUSH_GAP     = 180;
+
+  task automatic loop_slow_flush();
+    bit [63:0] fetch;
+    longint    first_new;
+    longint    completed;
+    longint    beats_before;
+    longint    errors_before;
+    longint    r_before;
+    longint    r_dropped;
+    int        reads;
+    int        old_reads;
+    int        bursts;
+    loop_part_begin("slow_flush");
+    latency_min = SLOW_FLUSH_LATENCY;
+    latency_max = SLOW_FLUSH_LATENCY;
+    loop_fetch(CREDITS / LOOP_BURSTS + 4);
+    wait_loop_full();
+    random_phase();
+    reset_core_pulse(fetch_packet(LOOP_STREAM, LOOP_REFERENCE, 0, 4, 16'hFFFF));
+    first_new = next_request_id;
+    completed = bursts_completed;
+    wait_core(SLOW_FLUSH_GAP);
+    if (bursts_completed != completed)
+      fail("slow_flush: a read of the flush completed before the second reset");
+
+    // Slot 0 after the reset, so no burst of either flush has the FETCH's address
+    fetch  = fetch_packet(LOOP_STREAM, LOOP_REFERENCE, 8, 8, 16'hFFFF);
+    bursts = count_tiles(8, 8, 16'hFFFF) * LOOP_BURSTS;
+    random_phase();
+    core_reset_begin();
+    requests.send(fetch);
+    #(reset_ns);
+    reads     = memory_reads.size() + int'(axi_arvalid);
+    old_reads = reads_before(first_new);
+    directed_begin(0);
+    core_reset_end();
+    beats_before  = beats_total;
+    errors_before = model.error_beats;
+    r_before      = r_beats_total;
+    loop_drain("slow_flush");
+    r_dropped = (r_beats_total - r_before) - (beats_total - beats_before);
+    $display("slow_flush: second reset with %0d reads at the controller, %0d of the first flush and %0d after it",
+             reads, old_reads, reads - old_reads);
+    $display("slow_flush: %0d R beats dropped after the second reset, then %0d beats of %0d bursts of the new FETCH",
+             r_dropped, beats_total - beats_before, directed_requests);
+    if (beats_total - beats_before != 2 * bursts || directed_requests != bursts ||
+        model.error_beats != errors_before)
+      fail($sformatf("slow_flush: %0d beats and %0d ARs after the second reset, %0d and %0d of the new FETCH expected",
+                     beats_total - beats_before, directed_requests, 2 * bursts, bursts));
+    if (r_dropped != 2 * reads)
+      fail($sformatf("slow_flush: %0d R beats dropped after the second reset, %0d of the reads at the controller expected",
+                     r_dropped, 2 * reads));
+    directed_slot = -1;
+    loop_part_end("slow_flush");
+  endtask
+
   // Resets of the minimum length with every credit in use, swept over the
   // crossing of the first beat back into clk_core and over the AR crossing
   // that the credit of its burst lets issue. The beat steps are 0.26 ns at
@@ -2471,8 +2597,8 @@
     power_up();
     if (!$value$plusargs("loop_part=%s", only))
       only = "";
-    if (!(only inside {"", "ar_hold", "reset_mc_full", "reset_core_full", "sweep_core", "sweep_mc",
-                       "sweep_both", "error_index", "fifo_full", "wrap"})) begin
+    if (!(only inside {"", "ar_hold", "reset_mc_full", "reset_core_full", "slow_flush", "sweep_core",
+                       "sweep_mc", "sweep_both", "error_index", "fifo_full", "wrap"})) begin
       fail({"unknown loop part ", only});
       abort_run();
     end
@@ -2482,6 +2608,8 @@
       loop_reset_mc_full();
     if (only == "" || only == "reset_core_full")
       loop_reset_core_full();
+    if (only == "" || only == "slow_flush")
+      loop_slow_flush();
     if (only == "" || only == "sweep_core")
       loop_sweep(RESET_CORE);
     if (only == "" || only == "sweep_mc")
@@ -2856,6 +2984,7 @@
     reset_held_ar();
 
     loop_reset_core_full();
+    loop_slow_flush();
     loop_sweep(RESET_CORE);
   endtask
 
@@ -3048,6 +3177,8 @@
 
   task automatic finish_run();
     model.final_check();
+    $display("AXI bound: at most %0d reads at the controller with axi_arvalid counted, %0d allowed",
+             axi_reads_max, AXI_READS_MAX);
     $display("FIGURE cycles %0d", core_cycle);
     $display("run %s: %0d beats checked, %0d error beats, %0d tiles, %0d ARs", test_name,
              model.beats_checked, model.error_beats, model.tiles_completed, ar_total);
--- /dev/null
+++ b/tb/write_edge_probe_tb.sv
@@ -0,0 +1,94 @@
+// ----------------------------------------------------------------------------
+// write_edge_probe_tb.sv  Bench with a check of register file write edges
+// ----------------------------------------------------------------------------
+`timescale 1ns/1ps
+
+module write_edge_probe_tb;
+
+  ananke_rbs_tb bench ();
+
+  // Four read-data FIFO slices and the queue RAM
+  localparam int REGISTER_FILES = 5;
+
+  int     checkers = 0;
+  longint edges    = 0;
+
+  // A check that is not bound fails the run instead of passing it
+  initial begin
+    wait (bench.monitors_on);
+    if (checkers != REGISTER_FILES)
+      bench.fail($sformatf("write edge probe: %0d register files checked, %0d expected", checkers,
+                           REGISTER_FILES));
+  end
+
+  final
+    $display("PROBE write edges: %0d write edges of %0d register files checked", edges, checkers);
+
+endmodule
+
+// ============================================================================
+// Register file write edges
+// ============================================================================
+// Bound by module name, so that it finds the macros of a netlist too. The
+// read-data FIFO slices write on clk_mc and the queue RAM on clk_core. The
+// model writes at whatever edge wclk has, so a slice that writes half a
+// cycle early still returns the right data, and only the edge shows it.
+module rbs_write_edge_check (
+  input wire        wclk,
+  input wire        wen_in,
+  input wire [6:0]  waddr_in,
+  input wire [63:0] wdata_in,
+  input wire [63:0] wmask_in
+);
+
+  real core_rise_ns  = -1.0;
+  real mc_rise_ns    = -1.0;
+  real write_rise_ns = -1.0;
+  real change_ns     = -1.0;
+  bit  reported      = 1'b0;
+
+  initial
+    write_edge_probe_tb.checkers++;
+
+  always @(posedge write_edge_probe_tb.bench.clk_core)
+    core_rise_ns = $realtime;
+
+  always @(posedge write_edge_probe_tb.bench.clk_mc)
+    mc_rise_ns = $realtime;
+
+  // Write inputs change only at a write edge. A change in the time step of
+  // the edge may be seen before the edge itself, so it is judged at the next.
+  always @(wen_in, waddr_in, wdata_in, wmask_in)
+    if (change_ns < 0.0 && $realtime != write_rise_ns)
+      change_ns = $realtime;
+
+  always @(posedge wclk) begin
+    if (write_edge_probe_tb.bench.monitors_on && !reported && change_ns >= 0.0 && change_ns != $realtime) begin
+      reported = 1'b1;
+      write_edge_probe_tb.bench.fail($sformatf("write inputs changed at %0.3f ns, between write edges of %m",
+                                               change_ns));
+    end
+    change_ns     = -1.0;
+    write_rise_ns = $realtime;
+  end
+
+  // Judged half a cycle later, once every rising edge of that time is known
+  always @(negedge wclk)
+    if (write_edge_probe_tb.bench.monitors_on) begin
+      write_edge_probe_tb.edges++;
+      if (!reported && write_rise_ns != core_rise_ns && write_rise_ns != mc_rise_ns) begin
+        reported = 1'b1;
+        write_edge_probe_tb.bench.fail($sformatf("write edge at %0.3f ns on no rising edge of clk_core or clk_mc: %m",
+                                                 write_rise_ns));
+      end
+    end
+
+endmodule
+
+bind fakeregfile_128x64 rbs_write_edge_check u_write_edge_check (
+  .wclk     (wclk),
+  .wen_in   (wen_in),
+  .waddr_in (waddr_in),
+  .wdata_in (wdata_in),
+  .wmask_in (wmask_in)
+);

Releases 1.2.1, 1.3.1, 2.1 and 3.1: testbench of the bound on reads outstanding on AXI

Every run checks at each clk_mc edge that the reads the controller model
holds, accepted ARs whose bursts have not completed, plus one while
axi_arvalid is high, are at most AXI_READS_MAX, the 32 bursts of credit.
The count goes on across clk_core resets and is cleared with the
controller's port at a clk_mc reset, whose cut reads never complete. The
end of each run prints the largest count seen.

The reset_core run holds a slow flush ahead of its credits case. The
controller keeps every read of one-burst tiles for 400 clk_mc cycles. A
clk_core reset comes with all 32 credits at the controller, the same
FETCHes are sent again after the release, and a second clk_core reset
falls 120 cycles later, while every read of the first flush is still at
the controller and late enough that a core side bounded only by its
credits would have put 64 reads there. The R beats of every read at the
controller at the second reset must be dropped. The six FETCHes sent
after it are of another reference, and so of other slots, and must return
their 96 bursts with their own data. The reference model fails a good beat
whose read the controller has not returned, and one with wrong data.

No other expectation of the bench depends on more than 32 reads at the
controller, and the patch applies to the benches of releases 1.2 and 2.0
alike.

--- a/tb/ananke_rbs_tb.sv
+++ b/tb/ananke_rbs_tb.sv
@@ -275,6 +275,10 @@
   int  resp_error_percent   = 0;
   int  rlast_error_percent  = 0;
 
+  // Reads at the controller, a presented AR included, after any resets. It
+  // equals the burst credits of the loop.
+  localparam int AXI_READS_MAX = 32;
+
   // monitor state
   memory_read_t memory_reads [$];
   longint       next_request_id    = 0;
@@ -282,6 +286,11 @@
   longint       counted_first_id   = 0;
   int           outstanding        = 0;
   int           outstanding_max    = 0;
+  int           axi_reads          = 0;
+  int           axi_reads_max      = 0;
+  bit           axi_reads_failed   = 1'b0;
+  longint       r_beats_total      = 0;
+  longint       bursts_completed   = 0;
   bit           ar_waiting         = 1'b0;
   bit [31:0]    ar_held_address;
   longint       ar_wait_cycles     = 0;
@@ -366,6 +375,17 @@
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
@@ -399,10 +419,12 @@
       // beat taken
       if (axi_rvalid && axi_rready) begin
         model.note_response(memory_reads[0].id, memory_beat, driven_error);
+        r_beats_total++;
         if (memory_beat == 1) begin
           if (memory_reads[0].id >= counted_first_id && outstanding > 0)
             outstanding--;
           void'(memory_reads.pop_front());
+          bursts_completed++;
           memory_beat = 0;
         end else begin
           memory_beat = 1;
@@ -2136,6 +2158,124 @@
   endtask
 
   // ==========================================================================
+  // Slow flush
+  // ==========================================================================
+  // The controller holds every read 400 clk_mc cycles. A clk_core reset with
+  // every credit at the controller starts a flush of 32 reads, and the same
+  // FETCHes sent again after the release let the window issue 32 more
+  // bursts. The second reset comes 120 cycles after the first release, while
+  // every read of the flush is still at the controller and late enough that a
+  // core side bounded only by its credits would have put 64 reads there. The
+  // R beats of every read at the controller at the second reset are dropped,
+  // and the FETCHes sent after it, of another reference and so of other
+  // slots, return their own data.
+  localparam int SLOW_FLUSH_LATENCY = 400;
+  localparam int SLOW_FLUSH_GAP     = 120;
+  localparam int SLOW_FLUSH_SLOTS   = 640;
+  localparam int SLOW_FLUSH_FETCHES = 12;
+  localparam int SLOW_FLUSH_LAST    = 6;
+  localparam int SLOW_FLUSH_XY      = 12;
+
+  function automatic int reads_before(longint first_id);
+    int count;
+    count = 0;
+    foreach (memory_reads[i])
+      if (memory_reads[i].id < first_id)
+        count++;
+    return count;
+  endfunction
+
+  // Sixteen tiles of one stream and reference
+  function automatic bit [63:0] slow_flush_fetch(int stream, int reference);
+    return fetch_packet(stream, reference, SLOW_FLUSH_XY, SLOW_FLUSH_XY, 16'hFFFF);
+  endfunction
+
+  task automatic slow_flush_first_fetches();
+    requests.configure_slots(SLOW_FLUSH_SLOTS);
+    for (int index = 0; index < SLOW_FLUSH_FETCHES; index++)
+      requests.send(slow_flush_fetch(index % 8, index / 8));
+  endtask
+
+  task automatic slow_flush();
+    longint start;
+    longint first_new;
+    longint beats_before;
+    longint errors_before;
+    longint r_before;
+    longint ar_before;
+    longint r_dropped;
+    int     reads;
+    int     old_reads;
+    int     bursts;
+
+    // One-burst tiles for the first FETCHes (references 0 and 1) and the last
+    // (reference 3)
+    memory_defaults();
+    for (int stream = 0; stream < 8; stream++)
+      for (int reference = 0; reference < 4; reference++)
+        if (reference != 2)
+          for (int y = SLOW_FLUSH_XY; y < SLOW_FLUSH_XY + 4; y++)
+            requests.send(size_packet(stream, reference, y, SLOW_FLUSH_XY / 4, 32'h0));
+    wait_drained();
+    latency_min = SLOW_FLUSH_LATENCY;
+    latency_max = SLOW_FLUSH_LATENCY;
+
+    // Every credit at the controller
+    slow_flush_first_fetches();
+    start = core_cycle;
+    while (memory_reads.size() < CREDITS) begin
+      @(posedge clk_core);
+      if (core_cycle - start > 1000) begin
+        fail($sformatf("slow flush: %0d reads at the controller before the first reset, %0d expected",
+                       memory_reads.size(), CREDITS));
+        abort_run();
+      end
+    end
+
+    // First reset, and the same FETCHes again
+    random_phase();
+    core_reset_begin();
+    #(reset_ns);
+    core_reset_end();
+    first_new = next_request_id;
+    slow_flush_first_fetches();
+    wait_core(SLOW_FLUSH_GAP);
+
+    // Second reset, inside the flush
+    bursts = SLOW_FLUSH_LAST * count_tiles(SLOW_FLUSH_XY, SLOW_FLUSH_XY, 16'hFFFF);
+    random_phase();
+    core_reset_begin();
+    requests.configure_slots(SLOW_FLUSH_SLOTS);
+    for (int stream = 0; stream < SLOW_FLUSH_LAST; stream++)
+      requests.send(slow_flush_fetch(stream, 3));
+    #(reset_ns);
+    reads     = memory_reads.size() + int'(axi_arvalid);
+    old_reads = reads_before(first_new);
+    core_reset_end();
+    beats_before  = beats_total;
+    errors_before = model.error_beats;
+    r_before      = r_beats_total;
+    ar_before     = ar_total;
+    wait_drained();
+    r_dropped = (r_beats_total - r_before) - (beats_total - beats_before);
+    $display("reset_core: slow flush, second reset with %0d reads at the controller, %0d of the first flush",
+             reads, old_reads);
+    $display("reset_core: slow flush, %0d R beats dropped after the second reset, then %0d beats of %0d ARs",
+             r_dropped, beats_total - beats_before, ar_total - ar_before);
+    if (old_reads != CREDITS)
+      fail($sformatf("slow flush: %0d reads of the first flush at the controller at the second reset, %0d expected",
+                     old_reads, CREDITS));
+    if (beats_total - beats_before != 2 * bursts || ar_total - ar_before != bursts ||
+        model.error_beats != errors_before)
+      fail($sformatf("slow flush: %0d beats and %0d ARs after the second reset, %0d and %0d of the new FETCHes expected",
+                     beats_total - beats_before, ar_total - ar_before, 2 * bursts, bursts));
+    if (r_dropped != 2 * reads)
+      fail($sformatf("slow flush: %0d R beats dropped after the second reset, %0d of the reads at the controller expected",
+                     r_dropped, 2 * reads));
+    memory_defaults();
+  endtask
+
+  // ==========================================================================
   // Run: reset_core
   // ==========================================================================
   task automatic run_reset_core();
@@ -2266,6 +2406,8 @@
       wait_drained();
     end
 
+    slow_flush();
+
     // Credits are whole again after a reset with reads outstanding
     latency_min = 170;
     latency_max = 170;
@@ -2398,6 +2540,8 @@
 
   task automatic finish_run();
     model.final_check();
+    $display("AXI bound: at most %0d reads at the controller with axi_arvalid counted, %0d allowed",
+             axi_reads_max, AXI_READS_MAX);
     $display("FIGURE cycles %0d", core_cycle);
     $display("run %s: %0d beats checked, %0d error beats, %0d tiles, %0d ARs", test_name,
              model.beats_checked, model.error_beats, model.tiles_completed, ar_total);

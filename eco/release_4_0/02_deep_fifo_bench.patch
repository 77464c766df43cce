Release 4.0: testbench at the depth of the doubled credit loop

The depth of the read-data FIFO is the bench's constant FIFO_BEATS, 128
beats, and the credits of 64 bursts follow from it. They bound the bursts
outstanding on AXI and set the long_latency run's expected rate, about 718
beats per kcycle at 180 clk_mc cycles, with 64 bursts outstanding. The new
run latency_100ns measures the workload's 8,192 beats with a controller
that answers in 95 to 105 clk_mc cycles and fails below 1,000 beats per
kcycle. A run may name several tests separated by commas, which follow one
another in one simulation, so that idle and latency can share a run.

The loop parts check the new limits, each inside a released run and also
alone with +test=loop and +loop_part. long_latency holds axi_arready low
with 55 bursts of credit free and then checks that every AR reaches the
controller once and in order. reset_core, reset_mc and reset_both sweep
resets of the minimum length over the beat and AR crossings with every
credit in use. reset_mc also cuts 64 bursts at the controller, and again
with the FIFO full, and reset_core flushes 64 reads, and then 96 with a
second reset in the flush of the first. axi_error sends error beats at
FIFO indices 64 to 127 and 0 to 63, and backpressure fills the FIFO to 128
beats behind ret_ready and wraps its pointers eight times. The reference
model, the stimulus and the other benches hold no figure of the loop's
depth and are unchanged.

--- a/tb/ananke_rbs_tb.sv
+++ b/tb/ananke_rbs_tb.sv
@@ -9,7 +9,11 @@
   // Clocks and resets
   // ==========================================================================
   localparam int  RESET_CYCLES = 8;
-  localparam int  CREDITS      = 32;
+
+  // Read-data FIFO depth in beats. The credits and the in-flight records
+  // follow from it, two beats to a burst.
+  localparam int  FIFO_BEATS   = 128;
+  localparam int  CREDITS      = FIFO_BEATS / 2;
 
   // A two-flop synchronizer acts at exactly the second edge after its pin in
   // simulation, because the testbench moves reset pins clear of every edge
@@ -237,6 +241,26 @@
   bit [292:0] ret_held;
   longint     error_beat_cycle = -1;
 
+  // FIFO index of each R beat, counted from the last clear of the write
+  // pointer. A clk_core reset alone drops beats after its release, so the
+  // index is unknown from then until the next clk_mc reset.
+  longint     r_beats_total    = 0;
+  longint     r_beats_cleared  = 0;
+  bit         fifo_index_known = 1'b0;
+  int         index_errors     = 0;
+
+  // Beats taken on R and not yet returned, over a stretch without resets.
+  // The read-data FIFO holds all but those of the return stage, which are
+  // the output register and two skid entries.
+  localparam int RETURN_STAGE_BEATS = 3;
+
+  bit         fill_watch       = 1'b0;
+  longint     fill_r_base;
+  longint     fill_return_base;
+  longint     held_beats;
+  longint     held_max;
+  longint     starved_cycles;
+
   always @(posedge clk_core) if (monitors_on) begin
     bit [292:0] ret_now;
     model.note_core_edge(SYNC_EDGES);
@@ -274,6 +298,17 @@
                          ret_slot, ret_streams, directed_masks[ret_tile]));
       end
     end
+
+    if (fill_watch) begin
+      held_beats = (r_beats_total - fill_r_base) - (beats_total - fill_return_base);
+      if (held_beats > held_max)
+        held_max = held_beats;
+      if (held_beats == 0 && memory_reads.size() > 0)
+        starved_cycles++;
+      if (held_beats > FIFO_BEATS + RETURN_STAGE_BEATS)
+        fail($sformatf("%0d beats taken on R and not returned, the FIFO and the return stage hold %0d",
+                       held_beats, FIFO_BEATS + RETURN_STAGE_BEATS));
+    end
   end
 
   // ==========================================================================
@@ -295,6 +330,8 @@
   int  rvalid_gap_percent   = 0;
   int  resp_error_percent   = 0;
   int  rlast_error_percent  = 0;
+  int  error_index_first    = -1;
+  int  error_index_last     = -1;
 
   // monitor state
   memory_read_t memory_reads [$];
@@ -313,6 +350,8 @@
   bit           ar_log_on          = 1'b0;
   bit           picker_log_on      = 1'b0;
   bit [31:0]    picker_log [$];
+  string        ar_order_name      = "";
+  bit [31:0]    ar_order [$];
   real          ar_times [$];
   longint       ar_total           = 0;
   longint       ar_row_hits        = 0;
@@ -341,6 +380,17 @@
       ar_times.push_back($realtime);
     if (picker_log_on)
       picker_log.push_back(axi_araddr);
+    // Order that a part expects on AR, checked as each AR is presented
+    if (ar_order_name != "") begin
+      if (ar_order.size() == 0)
+        fail($sformatf("%s: AR for slot %0d tile %h burst %0d beyond the expected order", ar_order_name,
+                       axi_araddr[31:22], axi_araddr[21:14], axi_araddr[13:6]));
+      else if (axi_araddr != ar_order[0])
+        fail($sformatf("%s: AR for slot %0d tile %h burst %0d, burst %0d expected", ar_order_name,
+                       axi_araddr[31:22], axi_araddr[21:14], axi_araddr[13:6], ar_order[0][13:6]));
+      if (ar_order.size() > 0)
+        void'(ar_order.pop_front());
+    end
     if (int'(axi_araddr[31:22]) == directed_slot)
       directed_requests++;
     if (rst_mc_n && rst_core_n) begin
@@ -361,7 +411,12 @@
     response = 2'b00;
     last     = memory_beat == 1;
     pick     = $urandom_range(99);
-    if (pick < resp_error_percent) begin
+    if (fifo_index_known && error_index_first >= 0 &&
+        (r_beats_total - r_beats_cleared) % FIFO_BEATS inside {[error_index_first:error_index_last]}) begin
+      response = 2'b10;
+      injected_slverr++;
+      index_errors++;
+    end else if (pick < resp_error_percent) begin
       response = 2'(1 + $urandom_range(2));
       case (response)
         2'b01:   injected_exokay++;
@@ -420,6 +475,7 @@
       // beat taken
       if (axi_rvalid && axi_rready) begin
         model.note_response(memory_reads[0].id, memory_beat, driven_error);
+        r_beats_total++;
         if (memory_beat == 1) begin
           if (memory_reads[0].id >= counted_first_id && outstanding > 0)
             outstanding--;
@@ -646,6 +702,8 @@
     rvalid_gap_percent  = 0;
     resp_error_percent  = 0;
     rlast_error_percent = 0;
+    error_index_first   = -1;
+    error_index_last    = -1;
   endtask
 
   // ==========================================================================
@@ -668,7 +726,8 @@
 
   task automatic core_reset_begin();
     clear_of_edges();
-    rst_core_n = 1'b0;
+    rst_core_n       = 1'b0;
+    fifo_index_known = 1'b0;
   endtask
 
   task automatic core_reset_end();
@@ -686,6 +745,8 @@
     model.mc_reset_begin();
     outstanding      = 0;
     counted_first_id = next_request_id;
+    r_beats_cleared  = r_beats_total;
+    fifo_index_known = 1'b1;
   endtask
 
   task automatic mc_reset_end();
@@ -773,11 +834,11 @@
   // ==========================================================================
   // Run: workload
   // ==========================================================================
-  task automatic run_workload();
-    real    row_hit_pct;
-    longint rate;
-    real    expected;
-    int     stream;
+  // Return rate over the measured beats, with ret_ready high and the window
+  // kept supplied, for a controller that answers within latency_min to
+  // latency_max
+  task automatic supplied_rate(int latency_min_cycles, int latency_max_cycles, output longint rate);
+    int stream;
     power_up();
     requests.configure_slots(16);
     for (int s = 0; s < 8; s++)
@@ -785,8 +846,8 @@
     wait_sent();
     wait_core(40);
 
-    latency_min = 12;
-    latency_max = 12;
+    latency_min = latency_min_cycles;
+    latency_max = latency_max_cycles;
     stream      = 0;
     while (beats_total < MEASURE_LAST + 64) begin
       if (requests.queue.size() < 2 && model.pending_count < 256) begin
@@ -796,9 +857,16 @@
       @(posedge clk_core);
     end
     wait_drained();
+    rate = longint'(1000.0 * 8192.0 / (measure_last_cycle - measure_first_cycle + 1));
+  endtask
+
+  task automatic run_workload();
+    real    row_hit_pct;
+    longint rate;
+    real    expected;
+    supplied_rate(12, 12, rate);
 
     row_hit_pct = ar_total > 0 ? 100.0 * ar_row_hits / ar_total : 0.0;
-    rate        = longint'(1000.0 * 8192.0 / (measure_last_cycle - measure_first_cycle + 1));
     $display("FIGURE return_beats_per_kcycle %0d", rate);
     $display("FIGURE row_hit_pct %0d", longint'(row_hit_pct));
     $display("FIGURE workload_start_ns %0d", longint'(measure_first_ns));
@@ -1655,6 +1723,7 @@
         injected_missing_last == 0)
       fail("not every AXI error kind was injected");
 
+    loop_error_index();
     run_irq_parts();
   endtask
 
@@ -2008,6 +2077,426 @@
   endtask
 
   // ==========================================================================
+  // Loop parts
+  // ==========================================================================
+  // Cases at the depth of the credit loop. Each starts from a drained block
+  // and fetches four-burst tiles of its own stream and reference.
+  localparam int LOOP_STREAM    = 5;
+  localparam int LOOP_REFERENCE = 2;
+  localparam int LOOP_SLOT      = 880;
+  localparam int LOOP_SIZE      = 3;
+  localparam int LOOP_BURSTS    = LOOP_SIZE + 1;
+
+  // Read latency in clk_mc cycles that keeps every credit at the controller
+  // before the first beat returns, since one burst issues every two core
+  // cycles
+  localparam int LOOP_FULL_LATENCY = 170;
+
+  task automatic loop_part_begin(string name);
+    $display("loop part %s", name);
+    memory_defaults();
+    ready_mode = READY_HIGH;
+    requests.send(config_packet(LOOP_STREAM, LOOP_REFERENCE, LOOP_SLOT));
+    requests.write_uniform_sizes(LOOP_STREAM, LOOP_REFERENCE, 8'(LOOP_SIZE));
+    wait_drained();
+  endtask
+
+  task automatic loop_part_end(string name);
+    memory_defaults();
+    ready_mode = READY_HIGH;
+    fill_watch = 1'b0;
+    wait_drained();
+    $display("loop part %s: done", name);
+  endtask
+
+  // FETCHes of count tiles of the loop stream, 16 to a packet
+  task automatic loop_fetch(int count);
+    for (int first = 0; first < count; first += 16) begin
+      int left;
+      left = count - first;
+      requests.send(fetch_packet(LOOP_STREAM, LOOP_REFERENCE, 4 * ((first / 16) % 4),
+                                 4 * ((first / 64) % 4), left >= 16 ? 16'hFFFF : 16'((1 << left) - 1)));
+    end
+  endtask
+
+  // Every credit held by a read that the controller has taken
+  task automatic wait_loop_full();
+    longint start;
+    int     most;
+    start = core_cycle;
+    most  = 0;
+    while (outstanding < CREDITS || memory_reads.size() < CREDITS) begin
+      @(posedge clk_core);
+      if (memory_reads.size() > most)
+        most = memory_reads.size();
+      if (core_cycle - start > 4000) begin
+        fail($sformatf("loop never full: at most %0d reads at the controller, %0d credits",
+                       most, CREDITS));
+        abort_run();
+      end
+    end
+  endtask
+
+  // No AR and no R beat for 100 core cycles
+  task automatic wait_loop_stopped();
+    longint start;
+    longint last_change;
+    longint r_seen;
+    longint ar_seen;
+    start       = core_cycle;
+    last_change = core_cycle;
+    r_seen      = r_beats_total;
+    ar_seen     = ar_total;
+    while (core_cycle - last_change < 100) begin
+      @(posedge clk_core);
+      if (r_beats_total != r_seen || ar_total != ar_seen) begin
+        r_seen      = r_beats_total;
+        ar_seen     = ar_total;
+        last_change = core_cycle;
+      end
+      if (core_cycle - start > 8000) begin
+        fail("the loop did not stop with ret_ready low");
+        abort_run();
+      end
+    end
+  endtask
+
+  // Everything owed after a reset has returned
+  task automatic loop_drain(string name);
+    longint start;
+    start = core_cycle;
+    while (model.outstanding() != 0 || requests.queue.size() != 0 || req_valid) begin
+      @(posedge clk_core);
+      if (core_cycle - start > 20000) begin
+        fail($sformatf("%s: %0d tile fetches and %0d bursts still owed 20000 cycles after the reset", name,
+                       model.pending_count, model.requests.size()));
+        model.dump();
+        abort_run();
+      end
+    end
+    wait_drained();
+  endtask
+
+  task automatic fill_watch_begin();
+    fill_r_base      = r_beats_total;
+    fill_return_base = beats_total;
+    held_beats       = 0;
+    held_max         = 0;
+    starved_cycles   = 0;
+    fill_watch       = 1'b1;
+  endtask
+
+  // axi_arready held low with every credit free. The AR register and the
+  // eight AR FIFO entries take nine bursts, and issue must stop there. Once
+  // released, every burst of the tile reaches the controller once, in burst
+  // order, with axi_arready at full rate and then at random.
+  task automatic loop_ar_hold();
+    int bursts;
+    int slot;
+    loop_part_begin("ar_hold");
+    bursts = CREDITS + CREDITS / 2;
+    requests.send(size_packet(LOOP_STREAM, LOOP_REFERENCE, 15, 3, {8'(bursts - 1), 24'h0}));
+    wait_drained();
+    slot = model.slot_table[LOOP_STREAM * 4 + LOOP_REFERENCE];
+    for (int round = 0; round < 2; round++) begin
+      longint presented;
+      ar_order.delete();
+      for (int burst = 0; burst < bursts; burst++)
+        ar_order.push_back(burst_address(slot, 8'hFF, burst));
+      ar_order_name = "ar_hold";
+      arready_hold  = 1'b1;
+      presented     = ar_total;
+      requests.send(fetch_packet(LOOP_STREAM, LOOP_REFERENCE, 15, 15, 16'h0001));
+      wait_ar_blocked(4 * CREDITS);
+      if (ar_total - presented != 1)
+        fail($sformatf("ar_hold: %0d ARs presented while axi_arready was low, 1 expected",
+                       ar_total - presented));
+      arready_hold    = 1'b0;
+      arready_percent = round == 0 ? 100 : 30;
+      wait_drained();
+      ar_order_name = "";
+      if (ar_order.size() != 0)
+        fail($sformatf("ar_hold: %0d of %0d bursts never presented on AR", ar_order.size(), bursts));
+      $display("ar_hold: %0d ARs in burst order after axi_arready was held with %0d credits free",
+               ar_total - presented, CREDITS - 1 - AR_FIFO_DEPTH);
+    end
+    loop_part_end("ar_hold");
+  endtask
+
+  // clk_mc reset with every credit in use. First the controller holds all
+  // the reads and no beat has returned, then ret_ready is low with the FIFO
+  // full and the return stage waiting. The cut sends every beat of every
+  // burst presented, except the one in the output register, as an error beat.
+  task automatic loop_reset_mc_full();
+    longint errors_before;
+    longint beats_before;
+    longint presented;
+    longint expected;
+    string  state;
+    loop_part_begin("reset_mc_full");
+    for (int round = 0; round < 2; round++) begin
+      latency_min  = round == 0 ? LOOP_FULL_LATENCY : 8;
+      latency_max  = latency_min;
+      ready_mode   = round == 0 ? READY_HIGH : READY_LOW;
+      beats_before = beats_total;
+      presented    = ar_total;
+      loop_fetch(CREDITS / LOOP_BURSTS + 4);
+      if (round == 0)
+        wait_loop_full();
+      else
+        wait_loop_stopped();
+      if (beats_total != beats_before)
+        fail("reset_mc_full: a beat returned before the reset");
+      errors_before = model.error_beats;
+      presented     = ar_total - presented;
+      expected      = 2 * presented - ret_valid;
+      state         = round == 0 ? "all at the controller" : "the FIFO full and ret_ready low";
+      random_phase();
+      reset_mc_pulse(fetch_packet(LOOP_STREAM, LOOP_REFERENCE, 8, 8, 16'h0001));
+      ready_mode = READY_HIGH;
+      loop_drain("reset_mc_full");
+      $display("reset_mc_full: %0d error beats after a clk_mc reset with %0d bursts presented, %s",
+               model.error_beats - errors_before, presented, state);
+      if (model.error_beats - errors_before != expected)
+        fail($sformatf("reset_mc_full: %0d error beats after the cut, %0d expected",
+                       model.error_beats - errors_before, expected));
+      if (irq_error !== 1'b1)
+        fail("reset_mc_full: the error beats of the cut did not set irq_error");
+      requests.send(config_packet(LOOP_STREAM, LOOP_REFERENCE, LOOP_SLOT));
+    end
+    loop_part_end("reset_mc_full");
+  endtask
+
+  // clk_core reset while the controller holds a read for every credit, and
+  // again with the last of them held on AR by axi_arready. The flush drops
+  // every beat of those reads, and the FETCH waiting on req_data through the
+  // reset returns complete and good. Last, a second reset falls in the flush
+  // of a first, when the controller holds the flush's reads and those of a
+  // FETCH issued after the release, more than the credits together.
+  localparam int LOOP_FLUSH_LATENCY = 300;
+
+  task automatic loop_reset_core_full();
+    bit [63:0] fetch;
+    longint    beats_before;
+    longint    errors_before;
+    longint    start;
+    int        reads;
+    loop_part_begin("reset_core_full");
+    fetch = fetch_packet(LOOP_STREAM, LOOP_REFERENCE, 9, 9, 16'h0003);
+    for (int round = 0; round < 2; round++) begin
+      latency_min = LOOP_FULL_LATENCY + 80 * round;
+      latency_max = latency_min;
+      if (round == 1)
+        arready_budget = CREDITS - 1;
+      loop_fetch(CREDITS / LOOP_BURSTS + 4);
+      if (round == 0)
+        wait_loop_full();
+      else begin
+        wait_ar_blocked(20);
+        arready_hold   = 1'b1;
+        arready_budget = -1;
+        if (memory_reads.size() != CREDITS - 1)
+          fail($sformatf("reset_core_full: %0d reads at the controller with one AR held, %0d expected",
+                         memory_reads.size(), CREDITS - 1));
+      end
+      directed_begin(0);
+      random_phase();
+      core_reset_begin();
+      requests.send(fetch);
+      #(reset_ns);
+      core_reset_end();
+      beats_before  = beats_total;
+      errors_before = model.error_beats;
+      if (round == 1) begin
+        wait_core(200);
+        arready_hold = 1'b0;
+      end
+      loop_drain("reset_core_full");
+      $display("reset_core_full: %0d beats after a clk_core reset with %0d reads outstanding",
+               beats_total - beats_before, CREDITS - round);
+      if (beats_total - beats_before != 4 * LOOP_BURSTS || directed_requests != 2 * LOOP_BURSTS ||
+          model.error_beats != errors_before)
+        fail($sformatf("reset_core_full: %0d beats and %0d ARs after the reset, %0d and %0d of the new FETCH expected",
+                       beats_total - beats_before, directed_requests, 4 * LOOP_BURSTS, 2 * LOOP_BURSTS));
+      directed_slot = -1;
+    end
+
+    latency_min = LOOP_FLUSH_LATENCY;
+    latency_max = LOOP_FLUSH_LATENCY;
+    loop_fetch(CREDITS / LOOP_BURSTS + 4);
+    wait_loop_full();
+    random_phase();
+    reset_core_pulse(fetch_packet(LOOP_STREAM, LOOP_REFERENCE, 0, 4, 16'hFFFF));
+    start = core_cycle;
+    while (memory_reads.size() < CREDITS + CREDITS / 2) begin
+      @(posedge clk_core);
+      if (core_cycle - start > 2000) begin
+        fail($sformatf("reset_core_full: %0d reads at the controller in the flush, %0d expected",
+                       memory_reads.size(), CREDITS + CREDITS / 2));
+        abort_run();
+      end
+    end
+    reads = memory_reads.size();
+    random_phase();
+    core_reset_begin();
+    requests.send(fetch);
+    #(reset_ns);
+    core_reset_end();
+    beats_before  = beats_total;
+    errors_before = model.error_beats;
+    loop_drain("reset_core_full");
+    $display("reset_core_full: %0d beats after a clk_core reset in a flush, with %0d reads at the controller",
+             beats_total - beats_before, reads);
+    if (beats_total - beats_before != 4 * LOOP_BURSTS || model.error_beats != errors_before)
+      fail($sformatf("reset_core_full: %0d beats after the reset in a flush, %0d of the new FETCH expected",
+                     beats_total - beats_before, 4 * LOOP_BURSTS));
+    loop_part_end("reset_core_full");
+  endtask
+
+  // Resets of the minimum length with every credit in use, swept over the
+  // crossing of the first beat back into clk_core and over the AR crossing
+  // that the credit of its burst lets issue. The beat steps are 0.26 ns at
+  // the clk_core period of release 1.x and scale with the period of the run.
+  task automatic loop_sweep(reset_kind_t kind);
+    string name;
+    real   step_ns;
+    name = kind == RESET_CORE ? "sweep_core" : kind == RESET_MC ? "sweep_mc" : "sweep_both";
+    loop_part_begin(name);
+    step_ns = 0.26 * core_period_ns / 1.111;
+    for (int step = 0; step < 48; step++) begin
+      latency_min = LOOP_FULL_LATENCY;
+      latency_max = LOOP_FULL_LATENCY;
+      loop_fetch(CREDITS / LOOP_BURSTS + 2);
+      wait_loop_full();
+      wait_memory_beat();
+      #(step < 24 ? step * step_ns : (8 + (step - 24) * 0.5) * core_period_ns);
+      reset_pulse(kind, fetch_packet(LOOP_STREAM, LOOP_REFERENCE, step % 16, 12, 16'h0001));
+      memory_defaults();
+      wait_drained(40000);
+    end
+    loop_part_end(name);
+  endtask
+
+  // Error beats at FIFO indices 64 to 127 and good ones at 0 to 63, then
+  // the other way round. ret_ready stays low until the loop stops, so every
+  // flag is written while the beat half a FIFO away is still unread.
+  task automatic loop_error_index();
+    int     errors_before;
+    longint error_beats_before;
+    loop_part_begin("error_index");
+    if (!fifo_index_known)
+      fail("error_index: the FIFO index of the R beats is not known");
+    for (int half = 0; half < 2; half++) begin
+      errors_before      = index_errors;
+      error_beats_before = model.error_beats;
+      error_index_first  = half == 0 ? FIFO_BEATS / 2 : 0;
+      error_index_last   = error_index_first + FIFO_BEATS / 2 - 1;
+      ready_mode         = READY_LOW;
+      loop_fetch(FIFO_BEATS / LOOP_BURSTS);
+      wait_loop_stopped();
+      ready_mode = READY_HIGH;
+      wait_drained();
+      memory_defaults();
+      $display("error_index: %0d error beats at FIFO indices %0d to %0d", index_errors - errors_before,
+               half == 0 ? FIFO_BEATS / 2 : 0, half == 0 ? FIFO_BEATS - 1 : FIFO_BEATS / 2 - 1);
+      if (index_errors - errors_before < FIFO_BEATS / 2 ||
+          model.error_beats - error_beats_before != index_errors - errors_before)
+        fail($sformatf("error_index: %0d error beats injected, %0d returned with ret_error",
+                       index_errors - errors_before, model.error_beats - error_beats_before));
+    end
+    loop_part_end("error_index");
+  endtask
+
+  // ret_ready low until the loop stops, then one beat let go, so that the
+  // head burst's second beat leaves the FIFO and frees one more credit.
+  // The FIFO then holds both beats of every burst whose credit is in use.
+  task automatic loop_fifo_full();
+    loop_part_begin("fifo_full");
+    fill_watch_begin();
+    ready_mode = READY_LOW;
+    loop_fetch(FIFO_BEATS / LOOP_BURSTS);
+    wait_loop_stopped();
+    ready_grants = 1;
+    ready_mode   = READY_GRANT;
+    wait_loop_stopped();
+    $display("fifo_full: read-data FIFO filled to %0d beats with ret_ready low",
+             held_max - RETURN_STAGE_BEATS);
+    if (held_max - RETURN_STAGE_BEATS != FIFO_BEATS)
+      fail($sformatf("fifo_full: the read-data FIFO filled to %0d beats, %0d expected",
+                     held_max - RETURN_STAGE_BEATS, FIFO_BEATS));
+    loop_part_end("fifo_full");
+  endtask
+
+  // Eight wraps of the FIFO pointers, 256 beats each. ret_ready switches
+  // between 30% and high every 300 cycles against a full supply, so that at
+  // every pointer value the FIFO runs deeper than half, and also runs empty
+  // while reads are outstanding.
+  localparam int LOOP_WRAPS = 8;
+
+  task automatic loop_wrap();
+    longint beats_before;
+    longint start;
+    loop_part_begin("wrap");
+    fill_watch_begin();
+    ready_mode         = READY_RANDOM;
+    latency_min        = 10;
+    latency_max        = 80;
+    rvalid_gap_percent = 20;
+    beats_before       = beats_total;
+    start              = core_cycle;
+    while (beats_total - beats_before < 2 * FIFO_BEATS * LOOP_WRAPS) begin
+      ready_percent = ((core_cycle - start) / 300) % 2 == 0 ? 30 : 100;
+      if (requests.queue.size() < 2 && model.pending_count < 64)
+        loop_fetch(16);
+      @(posedge clk_core);
+      if (core_cycle - start > 40000) begin
+        fail("wrap: return beats stopped");
+        abort_run();
+      end
+    end
+    ready_mode = READY_HIGH;
+    wait_drained();
+    $display("wrap: %0d beats through the FIFO, at most %0d held in it, empty for %0d cycles with reads outstanding",
+             beats_total - beats_before, held_max - RETURN_STAGE_BEATS, starved_cycles);
+    if (held_max - RETURN_STAGE_BEATS <= FIFO_BEATS / 2 || starved_cycles == 0)
+      fail($sformatf("wrap: the FIFO held %0d beats at most and ran empty for %0d cycles, more than %0d and 1 needed",
+                     held_max - RETURN_STAGE_BEATS, starved_cycles, FIFO_BEATS / 2));
+    loop_part_end("wrap");
+  endtask
+
+  // Every loop part, or the one that +loop_part names, after the power-up.
+  // The runs of the design description hold each part as well.
+  task automatic run_loop();
+    string only;
+    power_up();
+    if (!$value$plusargs("loop_part=%s", only))
+      only = "";
+    if (!(only inside {"", "ar_hold", "reset_mc_full", "reset_core_full", "sweep_core", "sweep_mc",
+                       "sweep_both", "error_index", "fifo_full", "wrap"})) begin
+      fail({"unknown loop part ", only});
+      abort_run();
+    end
+    if (only == "" || only == "ar_hold")
+      loop_ar_hold();
+    if (only == "" || only == "reset_mc_full")
+      loop_reset_mc_full();
+    if (only == "" || only == "reset_core_full")
+      loop_reset_core_full();
+    if (only == "" || only == "sweep_core")
+      loop_sweep(RESET_CORE);
+    if (only == "" || only == "sweep_mc")
+      loop_sweep(RESET_MC);
+    if (only == "" || only == "sweep_both")
+      loop_sweep(RESET_BOTH);
+    if (only == "" || only == "error_index")
+      loop_error_index();
+    if (only == "" || only == "fifo_full")
+      loop_fifo_full();
+    if (only == "" || only == "wrap")
+      loop_wrap();
+  endtask
+
+  // ==========================================================================
   // Run: backpressure
   // ==========================================================================
   task automatic run_backpressure();
@@ -2069,17 +2558,27 @@
       ready_mode = READY_HIGH;
     end
     wait_drained();
+
+    loop_fifo_full();
+    loop_wrap();
   endtask
 
   // ==========================================================================
   // Run: long_latency
   // ==========================================================================
-  // The credits cover 64 beats, one per core cycle. The block's own part of
-  // the loop, from issue to the credit's return and the next select, is 10
-  // clk_core and 7 clk_mc cycles (Ananke-RBS design plan, section 9.5).
+  // The credits cover FIFO_BEATS beats, one per core cycle. The block's own
+  // part of the loop, from issue to the credit's return and the next select,
+  // is 10 clk_core and 7 clk_mc cycles (Ananke-RBS design plan, section 9.5).
   localparam int LOOP_CORE_CYCLES = 10;
   localparam int LOOP_MC_CYCLES   = 7;
 
+  // Beats per thousand core cycles that the credits allow at a controller
+  // latency in ns
+  function automatic real credit_rate(real latency_ns);
+    return 1000.0 * FIFO_BEATS * core_period_ns /
+           (latency_ns + LOOP_CORE_CYCLES * core_period_ns + LOOP_MC_CYCLES * mc_period_ns);
+  endfunction
+
   task automatic run_long_latency();
     longint first_cycle;
     longint beats_before;
@@ -2103,10 +2602,10 @@
       requests.send(requests.random_fetch(i % 8, 0, 80));
     wait_drained(40000);
     rate     = 1000.0 * (beats_total - beats_before) / (core_cycle - first_cycle);
-    expected = 1000.0 * 2 * CREDITS * core_period_ns /
-               (0.5 * (latency_min + latency_max) * mc_period_ns + LOOP_CORE_CYCLES * core_period_ns +
-                LOOP_MC_CYCLES * mc_period_ns);
+    expected = credit_rate(0.5 * (latency_min + latency_max) * mc_period_ns);
     $display("FIGURE long_latency_beats_per_kcycle %0d", longint'(rate));
+    $display("long_latency: %0.0f beats per kcycle expected, at most %0d bursts outstanding",
+             expected, outstanding_max);
     if (rate < 0.85 * expected)
       fail($sformatf("%0.0f beats per kcycle under long latency, about %0.0f expected", rate,
                      expected));
@@ -2130,6 +2629,37 @@
     end
     directed_slot  = -1;
     first_ar_delay = 0;
+
+    loop_ar_hold();
+  endtask
+
+  // ==========================================================================
+  // Run: latency_100ns
+  // ==========================================================================
+  // The workload's measurement with a controller that answers in 95 to 105
+  // clk_mc cycles, counted from the AR transfer to the first beat's. A read
+  // of the memory model is due one edge before its first beat transfers.
+  localparam int LATENCY_100NS_MIN = 95;
+  localparam int LATENCY_100NS_MAX = 105;
+
+  task automatic run_latency_100ns();
+    longint rate;
+    real    bound;
+    real    expected;
+    supplied_rate(LATENCY_100NS_MIN - 1, LATENCY_100NS_MAX - 1, rate);
+    $display("FIGURE latency_100ns_beats_per_kcycle %0d", rate);
+    $display("latency_100ns: 8192 beats in %0d core cycles, at most %0d bursts outstanding",
+             measure_last_cycle - measure_first_cycle + 1, outstanding_max);
+
+    // Full rate unless the credits or a slower clk_mc bound it
+    bound    = credit_rate(0.5 * (LATENCY_100NS_MIN + LATENCY_100NS_MAX) * mc_period_ns);
+    expected = mc_period_ns > core_period_ns ? 1000.0 * core_period_ns / mc_period_ns : 1000.0;
+    if (bound < expected)
+      expected = bound;
+    $display("latency_100ns: %0.0f beats per kcycle allowed by the credits", bound);
+    if (rate < longint'($floor(expected)))
+      fail($sformatf("%0d beats per kcycle at a controller latency of about 100 ns, %0d expected",
+                     rate, longint'($floor(expected))));
   endtask
 
   // ==========================================================================
@@ -2324,6 +2854,9 @@
 
     memory_defaults();
     reset_held_ar();
+
+    loop_reset_core_full();
+    loop_sweep(RESET_CORE);
   endtask
 
   // ==========================================================================
@@ -2472,6 +3005,9 @@
     reset_mc_pulse(fetch_packet(3, 0, 6, 6, 16'h0001));
     arready_hold = 1'b0;
     wait_drained();
+
+    loop_reset_mc_full();
+    loop_sweep(RESET_MC);
   endtask
 
   // ==========================================================================
@@ -2500,6 +3036,8 @@
     end
 
     sweep_crossings(RESET_BOTH);
+
+    loop_sweep(RESET_BOTH);
   endtask
 
   // ==========================================================================
@@ -2520,6 +3058,32 @@
     $finish;
   endtask
 
+  // A run names one test, or several separated by commas, which then follow
+  // one another in the same simulation
+  string tests [$] = '{"workload", "idle", "merge", "size_config", "reset_core", "reset_mc",
+                       "reset_both", "latency", "axi_error", "backpressure", "long_latency",
+                       "latency_100ns", "random_mix", "irq_error", "loop"};
+  string test_order [$];
+  string test_now = "";
+
+  function automatic bit listed(string name, string names [$]);
+    foreach (names[i])
+      if (names[i] == name)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  function automatic void split_tests(string text, ref string names [$]);
+    int first;
+    names.delete();
+    first = 0;
+    for (int i = 0; i <= text.len(); i++)
+      if (i == text.len() || text[i] == ",") begin
+        names.push_back(text.substr(first, i - 1));
+        first = i + 1;
+      end
+  endfunction
+
   initial begin
     real watchdog_ns;
     if (!$value$plusargs("test=%s", test_name))
@@ -2541,40 +3105,58 @@
       end
     join_none
 
-    if (!(test_name inside {"workload", "idle", "merge", "size_config", "reset_core", "reset_mc",
-                            "reset_both", "latency", "axi_error", "backpressure", "long_latency",
-                            "random_mix", "irq_error"})) begin
-      fail({"unknown test ", test_name});
-      -> run_aborted;
+    split_tests(test_name, test_order);
+    foreach (test_order[i]) begin
+      bit repeated;
+      repeated = 1'b0;
+      for (int j = 0; j < i; j++)
+        repeated |= test_order[j] == test_order[i];
+      if (!listed(test_order[i], tests) || repeated) begin
+        fail({"unknown or repeated test ", test_order[i]});
+        -> run_aborted;
+      end
     end
+    test_now = test_order[0];
   end
 
-  // One process per run keeps each one apart in the build
+  // One process per test keeps each one apart in the build
   function automatic bit selected(string name);
     string chosen;
+    string names [$];
     if (!$value$plusargs("test=%s", chosen))
       chosen = "workload";
-    return chosen == name;
+    split_tests(chosen, names);
+    return listed(name, names);
   endfunction
 
+  task automatic take_turn(string name);
+    wait (test_now == name);
+  endtask
+
   task automatic end_run();
     wait_drained();
-    finish_run();
+    void'(test_order.pop_front());
+    if (test_order.size() == 0)
+      finish_run();
+    else
+      test_now = test_order[0];
   endtask
 
-  initial if (selected("workload"))     begin run_workload();     end_run(); end
-  initial if (selected("idle"))         begin run_idle();         end_run(); end
-  initial if (selected("merge"))        begin run_merge();        end_run(); end
-  initial if (selected("size_config"))  begin run_size_config();  end_run(); end
-  initial if (selected("reset_core"))   begin run_reset_core();   end_run(); end
-  initial if (selected("reset_mc"))     begin run_reset_mc();     end_run(); end
-  initial if (selected("reset_both"))   begin run_reset_both();   end_run(); end
-  initial if (selected("latency"))      begin run_latency();      end_run(); end
-  initial if (selected("axi_error"))    begin run_axi_error();    end_run(); end
-  initial if (selected("backpressure")) begin run_backpressure(); end_run(); end
-  initial if (selected("long_latency")) begin run_long_latency(); end_run(); end
-  initial if (selected("random_mix"))   begin run_random_mix();   end_run(); end
-  initial if (selected("irq_error"))    begin run_irq_error();    end_run(); end
+  initial if (selected("workload"))      begin take_turn("workload");      run_workload();      end_run(); end
+  initial if (selected("idle"))          begin take_turn("idle");          run_idle();          end_run(); end
+  initial if (selected("merge"))         begin take_turn("merge");         run_merge();         end_run(); end
+  initial if (selected("size_config"))   begin take_turn("size_config");   run_size_config();   end_run(); end
+  initial if (selected("reset_core"))    begin take_turn("reset_core");    run_reset_core();    end_run(); end
+  initial if (selected("reset_mc"))      begin take_turn("reset_mc");      run_reset_mc();      end_run(); end
+  initial if (selected("reset_both"))    begin take_turn("reset_both");    run_reset_both();    end_run(); end
+  initial if (selected("latency"))       begin take_turn("latency");       run_latency();       end_run(); end
+  initial if (selected("axi_error"))     begin take_turn("axi_error");     run_axi_error();     end_run(); end
+  initial if (selected("backpressure"))  begin take_turn("backpressure");  run_backpressure();  end_run(); end
+  initial if (selected("long_latency"))  begin take_turn("long_latency");  run_long_latency();  end_run(); end
+  initial if (selected("latency_100ns")) begin take_turn("latency_100ns"); run_latency_100ns(); end_run(); end
+  initial if (selected("random_mix"))    begin take_turn("random_mix");    run_random_mix();    end_run(); end
+  initial if (selected("irq_error"))     begin take_turn("irq_error");     run_irq_error();     end_run(); end
+  initial if (selected("loop"))          begin take_turn("loop");          run_loop();          end_run(); end
 
   initial begin
     @(run_aborted);

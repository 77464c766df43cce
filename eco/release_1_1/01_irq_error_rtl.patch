Release 1.1: irq_error set by return beats with ret_error

Change request. AXI errors were reported on ret_error alone, so a driver
that polls irq_error missed them. From release 1.1, every return beat that
transfers with ret_error set raises irq_error, as a reserved packet does. A
set and a clear by CONFIG on the same edge leave the flag set, so that no
error is lost.

The flag moves from the intake region's gated clock to the free branch of
clk_core, because error beats leave while that region's gate may be closed.

Applied to a copy of the sources of release 1.0 (Ananke-RBS interface
specification, section 6.3).

diff --git a/rtl/ananke_rbs.v b/rtl/ananke_rbs.v
index a24dffa..cfd55f2 100644
--- a/rtl/ananke_rbs.v
+++ b/rtl/ananke_rbs.v
@@ -48,6 +48,7 @@ module ananke_rbs #(
   // Nets
   // ==========================================================================
 
+  wire clk_core_ungated;
   wire clk_mc_root;
   wire clk_intake;
   wire clk_size;
@@ -155,6 +156,7 @@ module ananke_rbs #(
     .rst_mc_n         (rst_mc_n),
     .scan_mode        (scan_mode),
     .scan_en          (scan_en),
+    .clk_core_ungated (clk_core_ungated),
     .clk_mc_root      (clk_mc_root),
     .clk_intake       (clk_intake),
     .clk_size         (clk_size),
@@ -193,28 +195,34 @@ module ananke_rbs #(
   // Intake region
   // ==========================================================================
 
+  // A return beat that leaves with its error flag set raises irq_error, also
+  // while the intake region's gate is closed.
+  wire ret_error_beat = ret_valid & ret_ready & ret_error;
+
   rbs_intake u_intake (
-    .clk        (clk_intake),
-    .rst        (core_rst),
-    .awake      (intake_awake),
-    .busy       (intake_busy),
-    .wake_q     (wake_q),
-    .req_valid  (req_valid),
-    .req_ready  (req_ready),
-    .req_data   (req_data),
-    .irq_error  (irq_error),
-    .fq_valid   (fq_valid),
-    .fq_ready   (fq_ready),
-    .fq_stream  (fq_stream),
-    .fq_data    (fq_data),
-    .sz_valid   (sz_valid),
-    .sz_ready   (sz_ready),
-    .sz_stream  (sz_stream),
-    .sz_ref     (sz_ref),
-    .sz_y       (sz_y),
-    .sz_xg      (sz_xg),
-    .sz_codes   (sz_codes),
-    .sz_pending (sz_pending)
+    .clk         (clk_intake),
+    .clk_ungated (clk_core_ungated),
+    .error_beat  (ret_error_beat),
+    .rst         (core_rst),
+    .awake       (intake_awake),
+    .busy        (intake_busy),
+    .wake_q      (wake_q),
+    .req_valid   (req_valid),
+    .req_ready   (req_ready),
+    .req_data    (req_data),
+    .irq_error   (irq_error),
+    .fq_valid    (fq_valid),
+    .fq_ready    (fq_ready),
+    .fq_stream   (fq_stream),
+    .fq_data     (fq_data),
+    .sz_valid    (sz_valid),
+    .sz_ready    (sz_ready),
+    .sz_stream   (sz_stream),
+    .sz_ref      (sz_ref),
+    .sz_y        (sz_y),
+    .sz_xg       (sz_xg),
+    .sz_codes    (sz_codes),
+    .sz_pending  (sz_pending)
   );
 
   rbs_queue u_queue (
diff --git a/rtl/rbs_clocking.v b/rtl/rbs_clocking.v
index 75d3dfa..101fc7c 100644
--- a/rtl/rbs_clocking.v
+++ b/rtl/rbs_clocking.v
@@ -11,6 +11,7 @@ module rbs_clocking (
   input  wire scan_mode,
   input  wire scan_en,
 
+  output wire clk_core_ungated,
   output wire clk_mc_root,
   output wire clk_intake,
   output wire clk_size,
@@ -63,6 +64,9 @@ module rbs_clocking (
     .clk_out   (clk_core_root)
   );
 
+  // The free branch of clk_core, for the registers that must see every edge
+  assign clk_core_ungated = clk_core_root;
+
   rbs_clock_mux u_mc_root (
     .clk       (clk_mc),
     .scan_clk  (scan_clk),
diff --git a/rtl/rbs_intake.v b/rtl/rbs_intake.v
index 3791388..6c34874 100644
--- a/rtl/rbs_intake.v
+++ b/rtl/rbs_intake.v
@@ -4,6 +4,8 @@
 
 module rbs_intake (
   input  wire        clk,
+  // clk_core ahead of the region's gate, for irq_error
+  input  wire        clk_ungated,
   input  wire        rst,
   // awake is not needed here: req_ready is a register of this region, and
   // busy keeps the gate open while it is set
@@ -20,6 +22,8 @@ module rbs_intake (
   input  wire [63:0] req_data,
   // verilator lint_on UNUSEDSIGNAL
   output reg         irq_error,
+  // A return beat transfers with ret_error set
+  input  wire        error_beat,
 
   // FETCH to queue
   output reg         fq_valid,
@@ -124,13 +128,19 @@ module rbs_intake (
     end
   endgenerate
 
-  always @(posedge clk) begin
+  // irq_error is set by a reserved packet and, from release 1.1, by every
+  // return beat that transfers with ret_error set. Error beats leave while
+  // this region's gate may be closed, so the flag is clocked ahead of the
+  // gate. A set wins over a clear by CONFIG on the same edge, so that no
+  // error is lost. A decoded packet needs head_valid, which holds the gate
+  // open, so no packet is missed on the ungated clock.
+  always @(posedge clk_ungated) begin
     if (rst) begin
       irq_error <= 1'b0;
+    end else if (is_reserved | error_beat) begin
+      irq_error <= 1'b1;
     end else if (is_config) begin
       irq_error <= 1'b0;
-    end else if (is_reserved) begin
-      irq_error <= 1'b1;
     end
   end
 

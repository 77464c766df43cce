Release 1.2: keep bit of CONFIG

Change request. With eight streams' drivers sharing one block, a driver that
rewrites its own slot register clears an error flag that another driver's
handler has not read yet. From release 1.2, bit 10 of a CONFIG packet is a
keep bit: a CONFIG with bit 10 set writes its slot register and leaves
irq_error unchanged. A CONFIG with bit 10 clear behaves as in release 1.1:
it clears the flag, and a set on the same edge wins. Drivers write 0 to the
bits that a CONFIG does not name, so present software sees no change.

Applied on top of the patches of release 1.1 (Ananke-RBS interface
specification, sections 4.3 and 6.3).

--- a/rtl/rbs_intake.v
+++ b/rtl/rbs_intake.v
@@ -46,6 +46,9 @@
   localparam KIND_SIZE   = 2'b01;
   localparam KIND_CONFIG = 2'b10;
 
+  // CONFIG bit that keeps irq_error
+  localparam CONFIG_KEEP_BIT = 10;
+
   // ---------------------------------------------------------------------------
   // Input skid
   // ---------------------------------------------------------------------------
@@ -133,13 +136,16 @@
   // this region's gate may be closed, so the flag is clocked ahead of the
   // gate. A set wins over a clear by CONFIG on the same edge, so that no
   // error is lost. A decoded packet needs head_valid, which holds the gate
-  // open, so no packet is missed on the ungated clock.
+  // open, so no packet is missed on the ungated clock. From release 1.2, a
+  // CONFIG with its keep bit set leaves the flag as it is.
+  wire config_keep = head_payload[CONFIG_KEEP_BIT];
+
   always @(posedge clk_ungated) begin
     if (rst) begin
       irq_error <= 1'b0;
     end else if (is_reserved | error_beat) begin
       irq_error <= 1'b1;
-    end else if (is_config) begin
+    end else if (is_config & !config_keep) begin
       irq_error <= 1'b0;
     end
   end

Release 4.1: outstanding reads on AXI bounded at 64 after any resets

Change request. A clk_core reset restarts the core side's credits while the
bursts of the flush are still with the controller, so in release 4.0 the
core can issue 64 more and up to 128 reads are outstanding on AXI, against
the 64 that the interface specification promises. A second clk_core reset
inside the flush then loads the discard count with more than its seven bits
hold. From release 4.1 the AXI side loads a new AR only while the bursts
that the controller has accepted and not completed, with the AR being
presented, sum to at most 63, so at most 64 are outstanding at any time and
the discard count never exceeds 64.

The bound is taken from registers only (the outstanding count and
axi_arvalid) and enters the load condition beside ar_wake and mc_core_rst,
so that no logic fed by axi_arready changes.

--- a/rtl/rbs_axi.v
+++ b/rtl/rbs_axi.v
@@ -44,6 +44,7 @@
   wire [3:0] read_pointer_next;
   wire       ar_load;
   wire       ar_accept;
+  wire       ar_room;
 
   // Ungated, so that a new entry wakes the region
   rbs_sync #(
@@ -58,7 +59,7 @@
   assign ar_wake = (write_pointer_gray != ar_rptr_gray);
 
   assign ar_accept         = axi_arvalid & axi_arready;
-  assign ar_load           = ar_wake & (~axi_arvalid | axi_arready) & ~mc_core_rst;
+  assign ar_load           = (ar_wake & ar_room & ~mc_core_rst) & (~axi_arvalid | axi_arready);
   assign read_pointer_next = read_pointer + 4'd1;
 
   always @(posedge clk) begin
@@ -154,6 +155,13 @@
   end
 
   assign burst_done       = beat_valid & second_beat;
+
+  // A new AR loads only while the bursts at the controller and a presented
+  // AR sum to at most 63, so at most 64 are ever outstanding, across any
+  // resets of the core side. Both terms are registers, to keep the bound
+  // off the axi_arready input's path.
+  assign ar_room = ({1'b0, outstanding} + {7'd0, axi_arvalid}) <= 8'd63;
+
   assign outstanding_next = outstanding + {6'd0, ar_accept} - {6'd0, burst_done};
 
   always @(posedge clk) begin

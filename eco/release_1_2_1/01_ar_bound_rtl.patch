Releases 1.2.1, 1.3.1, 2.1 and 3.1: outstanding reads on AXI bounded at 32

The AXI side loads a new AR only while the bursts that the controller has
accepted and not completed, with the AR being presented, sum to at most
31, so at most 32 are outstanding at any time, across any resets of the
core side, and the discard count never exceeds 32. The bound is taken from
registers only (the outstanding count and axi_arvalid) and enters the load
condition beside ar_wake and mc_core_rst, so that no logic fed by
axi_arready changes.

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
+  // AR sum to at most 31, so at most 32 are ever outstanding, across any
+  // resets of the core side. Both terms are registers, to keep the bound
+  // off the axi_arready input's path.
+  assign ar_room = ({1'b0, outstanding} + {6'd0, axi_arvalid}) <= 7'd31;
+
   assign outstanding_next = outstanding + {5'd0, ar_accept} - {5'd0, burst_done};
 
   always @(posedge clk) begin

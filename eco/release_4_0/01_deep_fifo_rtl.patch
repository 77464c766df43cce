Release 4.0: a read-data FIFO of 128 beats, with the credit loop doubled

Change request. At a controller latency of 100 ns the 64 beats of credit of
release 1.x cover only 71.1 ns of round trip, so the return runs at 0.60 of
full rate. Release 4.0 doubles the loop: four fakeregfile_128x64 two-clock
register files hold 128 beats, and the credits (128 beats, 64 bursts) and
the in-flight records (64) double with them.

Only the counts that the loop's depth bounds gain a bit: the issue and pop
counts and the credit test, the AXI side's outstanding and discard counts,
the return unit's cut count, the record write and read pointers, the index
of the per-beat error flags, and the read-data FIFO's write and read
pointers with their synchronizers. The 8-entry AR crossing FIFO with its
pointers and held words, the burst and beat indices of a tile, every port,
the window's per-entry fields and the 35-bit record keep their widths,
since their ranges do not depend on the loop.

Applied to a copy of the sources of release 1.3 (Ananke-RBS interface
specification, section 10.3).

--- a/rtl/ananke_rbs.v
+++ b/rtl/ananke_rbs.v
@@ -125,7 +125,7 @@
   wire [7:0]  rec_tile;
   wire [7:0]  rec_burst;
   wire        rec_last;
-  wire [5:0]  pop_count;
+  wire [6:0]  pop_count;
 
   wire [207:0] ar_words;
   wire [3:0]   ar_wptr_gray;
@@ -133,13 +133,13 @@
   wire         ar_wake;
 
   wire         fifo_wen;
-  wire [5:0]   fifo_waddr;
+  wire [6:0]   fifo_waddr;
   wire [255:0] fifo_wdata;
   wire         fifo_ren;
-  wire [5:0]   fifo_raddr;
+  wire [6:0]   fifo_raddr;
   wire [255:0] fifo_rdata;
-  wire [6:0]   r_wptr_gray;
-  wire [63:0]  r_err;
+  wire [7:0]   r_wptr_gray;
+  wire [127:0] r_err;
 
   // Chains are stitched in layout
   assign scan_out = 8'd0;
--- a/rtl/rbs_axi.v
+++ b/rtl/rbs_axi.v
@@ -27,10 +27,10 @@
   input  wire         axi_rlast,
 
   output wire         fifo_wen,
-  output wire [5:0]   fifo_waddr,
+  output wire [6:0]   fifo_waddr,
   output wire [255:0] fifo_wdata,
-  output reg  [6:0]   r_wptr_gray,
-  output reg  [63:0]  r_err,
+  output reg  [7:0]   r_wptr_gray,
+  output reg  [127:0] r_err,
 
   output wire         busy
 );
@@ -138,10 +138,10 @@
   // ==========================================================================
 
   reg        second_beat;
-  reg  [5:0] outstanding;
-  reg  [5:0] discard_count;
+  reg  [6:0] outstanding;
+  reg  [6:0] discard_count;
   wire       burst_done;
-  wire [5:0] outstanding_next;
+  wire [6:0] outstanding_next;
   wire       discard;
 
   // Beats are counted, not taken from rlast, so a bad rlast cannot shift bursts
@@ -154,11 +154,11 @@
   end
 
   assign burst_done       = beat_valid & second_beat;
-  assign outstanding_next = outstanding + {5'd0, ar_accept} - {5'd0, burst_done};
+  assign outstanding_next = outstanding + {6'd0, ar_accept} - {6'd0, burst_done};
 
   always @(posedge clk) begin
     if (mc_rst) begin
-      outstanding <= 6'd0;
+      outstanding <= 7'd0;
     end else begin
       outstanding <= outstanding_next;
     end
@@ -170,34 +170,34 @@
   // less the bursts already dropped.
   always @(posedge clk) begin
     if (mc_rst) begin
-      discard_count <= 6'd0;
+      discard_count <= 7'd0;
     end else if (mc_core_rst) begin
-      discard_count <= outstanding_next + {5'd0, axi_arvalid & ~axi_arready};
-    end else if (burst_done && discard_count != 6'd0) begin
-      discard_count <= discard_count - 6'd1;
+      discard_count <= outstanding_next + {6'd0, axi_arvalid & ~axi_arready};
+    end else if (burst_done && discard_count != 7'd0) begin
+      discard_count <= discard_count - 7'd1;
     end
   end
 
-  assign discard = mc_core_rst | (discard_count != 6'd0);
+  assign discard = mc_core_rst | (discard_count != 7'd0);
 
   // ==========================================================================
   // FIFO write and error flags
   // ==========================================================================
 
-  reg  [6:0] fifo_pointer;
-  wire [6:0] fifo_pointer_next;
+  reg  [7:0] fifo_pointer;
+  wire [7:0] fifo_pointer_next;
   wire       beat_error;
 
   assign fifo_wen          = beat_valid & ~discard;
-  assign fifo_waddr        = fifo_pointer[5:0];
+  assign fifo_waddr        = fifo_pointer[6:0];
   assign fifo_wdata        = beat_data;
-  assign fifo_pointer_next = fifo_pointer + 7'd1;
+  assign fifo_pointer_next = fifo_pointer + 8'd1;
   assign beat_error        = (beat_resp != 2'b00) | (beat_last != second_beat);
 
   always @(posedge clk) begin
     if (mc_rst | mc_core_rst) begin
-      fifo_pointer <= 7'd0;
-      r_wptr_gray  <= 7'd0;
+      fifo_pointer <= 8'd0;
+      r_wptr_gray  <= 8'd0;
     end else if (fifo_wen) begin
       fifo_pointer <= fifo_pointer_next;
       r_wptr_gray  <= fifo_pointer_next ^ (fifo_pointer_next >> 1);
@@ -208,8 +208,8 @@
   integer index;
 
   always @(posedge clk) begin
-    for (index = 0; index < 64; index = index + 1) begin
-      if (fifo_wen && fifo_pointer[5:0] == index[5:0]) begin
+    for (index = 0; index < 128; index = index + 1) begin
+      if (fifo_wen && fifo_pointer[6:0] == index[6:0]) begin
         r_err[index] <= beat_error;
       end
     end
@@ -219,6 +219,6 @@
   // Status
   // ==========================================================================
 
-  assign busy = axi_arvalid | (outstanding != 6'd0) | (discard_count != 6'd0) | beat_valid | mc_core_rst;
+  assign busy = axi_arvalid | (outstanding != 7'd0) | (discard_count != 7'd0) | beat_valid | mc_core_rst;
 
 endmodule
--- a/rtl/rbs_fifo_ram.v
+++ b/rtl/rbs_fifo_ram.v
@@ -1,20 +1,20 @@
 // ----------------------------------------------------------------------------
-// rbs_fifo_ram.v  Read-data FIFO RAM slice, 64 x 64 register file
+// rbs_fifo_ram.v  Read-data FIFO RAM slice, 128 x 64 register file
 // ----------------------------------------------------------------------------
 
 module rbs_fifo_ram (
   input  wire        write_clk,
   input  wire        write_enable,
-  input  wire [5:0]  write_address,
+  input  wire [6:0]  write_address,
   input  wire [63:0] write_data,
   input  wire        read_clk,
   input  wire        read_enable,
-  input  wire [5:0]  read_address,
+  input  wire [6:0]  read_address,
   output wire [63:0] read_data
 );
 
   // Write on the axi clock, read on the return clock
-  fakeregfile_64x64 u_macro (
+  fakeregfile_128x64 u_macro (
     .wclk      (write_clk),
     .wen_in    (write_enable),
     .waddr_in  (write_address),
--- a/rtl/rbs_issue.v
+++ b/rtl/rbs_issue.v
@@ -27,7 +27,7 @@
   output reg  [7:0]   rec_burst,
   output reg          rec_last,
 
-  input  wire [5:0]   pop_count,
+  input  wire [6:0]   pop_count,
   output wire         busy
 );
 
@@ -91,15 +91,15 @@
   // Credits
   // ==========================================================================
 
-  reg  [5:0] issue_count;
-  wire [5:0] outstanding = issue_count - pop_count;
+  reg  [6:0] issue_count;
+  wire [6:0] outstanding = issue_count - pop_count;
 
   // Every issued burst holds a credit until its record pops, cut bursts too
   always @(posedge clk) begin
     if (core_rst) begin
-      issue_count <= 6'd0;
+      issue_count <= 7'd0;
     end else if (iss_valid) begin
-      issue_count <= issue_count + 6'd1;
+      issue_count <= issue_count + 7'd1;
     end
   end
 
@@ -131,9 +131,9 @@
   // Room and status
   // ==========================================================================
 
-  // Outstanding never exceeds 32, so bit 5 alone marks the limit
-  assign iss_room = ~ar_full & ~outstanding[5] & (~rec_valid | rec_ready) & ~core_mc_rst;
+  // Outstanding never exceeds 64, so bit 6 alone marks the limit
+  assign iss_room = ~ar_full & ~outstanding[6] & (~rec_valid | rec_ready) & ~core_mc_rst;
 
-  assign busy = ~ar_empty | (outstanding != 6'd0) | rec_valid;
+  assign busy = ~ar_empty | (outstanding != 7'd0) | rec_valid;
 
 endmodule
--- a/rtl/rbs_return.v
+++ b/rtl/rbs_return.v
@@ -15,12 +15,12 @@
   input  wire [7:0]   rec_tile,
   input  wire [7:0]   rec_burst,
   input  wire         rec_last,
-  output reg  [5:0]   pop_count,
+  output reg  [6:0]   pop_count,
 
-  input  wire [6:0]   r_wptr_gray,
-  input  wire [63:0]  r_err,
+  input  wire [7:0]   r_wptr_gray,
+  input  wire [127:0] r_err,
   output wire         fifo_ren,
-  output wire [5:0]   fifo_raddr,
+  output wire [6:0]   fifo_raddr,
   input  wire [255:0] fifo_rdata,
 
   output reg          ret_valid,
@@ -43,31 +43,31 @@
   // In-flight records
   // ==========================================================================
 
-  reg  [34:0] records [0:31];
-  reg  [5:0]  record_write;
-  reg  [5:0]  record_read;
+  reg  [34:0] records [0:63];
+  reg  [6:0]  record_write;
+  reg  [6:0]  record_read;
   wire        record_push;
   wire        record_pop;
-  wire [5:0]  record_write_next;
-  wire [5:0]  record_read_next;
+  wire [6:0]  record_write_next;
+  wire [6:0]  record_read_next;
 
   // Credits guarantee a free record, so only the region clock gates the push
   assign rec_ready   = awake;
   assign record_push = rec_valid & awake;
 
-  assign record_write_next = record_write + {5'd0, record_push};
-  assign record_read_next  = record_read + {5'd0, record_pop};
+  assign record_write_next = record_write + {6'd0, record_push};
+  assign record_read_next  = record_read + {6'd0, record_pop};
 
   always @(posedge clk) begin
     if (record_push) begin
-      records[record_write[4:0]] <= {rec_mask, rec_slot, rec_tile, rec_burst, rec_last};
+      records[record_write[5:0]] <= {rec_mask, rec_slot, rec_tile, rec_burst, rec_last};
     end
   end
 
   always @(posedge clk) begin
     if (core_rst) begin
-      record_write <= 6'd0;
-      record_read  <= 6'd0;
+      record_write <= 7'd0;
+      record_read  <= 7'd0;
     end else begin
       record_write <= record_write_next;
       record_read  <= record_read_next;
@@ -76,9 +76,9 @@
 
   always @(posedge clk) begin
     if (core_rst) begin
-      pop_count <= 6'd0;
+      pop_count <= 7'd0;
     end else if (record_pop) begin
-      pop_count <= pop_count + 6'd1;
+      pop_count <= pop_count + 7'd1;
     end
   end
 
@@ -86,30 +86,30 @@
   // Memory reset cut
   // ==========================================================================
 
-  reg  [5:0] cut_count;
+  reg  [6:0] cut_count;
   wire       cut_mode;
 
   // Every record present while the memory domain is in reset loses its beats
   always @(posedge clk) begin
     if (core_rst) begin
-      cut_count <= 6'd0;
+      cut_count <= 7'd0;
     end else if (core_mc_rst) begin
       cut_count <= record_write_next - record_read_next;
-    end else if (record_pop && cut_count != 6'd0) begin
-      cut_count <= cut_count - 6'd1;
+    end else if (record_pop && cut_count != 7'd0) begin
+      cut_count <= cut_count - 7'd1;
     end
   end
 
-  assign cut_mode = core_mc_rst | (cut_count != 6'd0);
+  assign cut_mode = core_mc_rst | (cut_count != 7'd0);
 
   // ==========================================================================
   // FIFO read
   // ==========================================================================
 
-  wire [6:0]  write_pointer_gray;
-  reg  [6:0]  read_pointer;
-  reg  [6:0]  read_pointer_gray;
-  wire [6:0]  read_pointer_next;
+  wire [7:0]  write_pointer_gray;
+  reg  [7:0]  read_pointer;
+  reg  [7:0]  read_pointer_gray;
+  wire [7:0]  read_pointer_next;
   wire [34:0] head;
   reg         head_beat;
   wire        fifo_empty;
@@ -123,7 +123,7 @@
   reg  [1:0]       skid_count;
 
   rbs_sync #(
-    .WIDTH (7)
+    .WIDTH (8)
   ) u_write_pointer_sync (
     .clk      (clk),
     .reset    (core_rst | core_mc_rst),
@@ -131,7 +131,7 @@
     .data_out (write_pointer_gray)
   );
 
-  assign head       = records[record_read[4:0]];
+  assign head       = records[record_read[5:0]];
   assign fifo_empty = (write_pointer_gray == read_pointer_gray);
 
   // Output register and two skid entries cover the two-cycle read latency
@@ -143,13 +143,13 @@
   assign record_pop = take & head_beat;
 
   assign fifo_ren          = take & ~cut_mode;
-  assign fifo_raddr        = read_pointer[5:0];
-  assign read_pointer_next = read_pointer + 7'd1;
+  assign fifo_raddr        = read_pointer[6:0];
+  assign read_pointer_next = read_pointer + 8'd1;
 
   always @(posedge clk) begin
     if (core_rst | core_mc_rst) begin
-      read_pointer      <= 7'd0;
-      read_pointer_gray <= 7'd0;
+      read_pointer      <= 8'd0;
+      read_pointer_gray <= 8'd0;
     end else if (fifo_ren) begin
       read_pointer      <= read_pointer_next;
       read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
@@ -179,7 +179,7 @@
 
   always @(posedge clk) begin
     if (take) begin
-      pending_error <= cut_mode | r_err[read_pointer[5:0]];
+      pending_error <= cut_mode | r_err[read_pointer[6:0]];
       pending_info  <= {head[34:1], head_beat, head[0] & head_beat};
     end
   end

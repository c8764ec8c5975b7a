--- a/rtl/csu_frame_alloc.sv
+++ b/rtl/csu_frame_alloc.sv
@@ -23,9 +23,12 @@
   input  logic [FRAME_W-1:0]    wr_frame,
 
   output logic [FRAMES-1:0]     frame_written,
-  output logic [FRAME_W:0]      free_count
+  output logic [FRAME_W:0]      free_count,
+  output logic                  reserve_d
 );
 
+  localparam int RESERVE = 4;
+
   logic [FRAMES-1:0]  free_q;
   logic [FRAMES-1:0]  written_q;
   logic [FRAME_W:0]   free_count_q;
@@ -85,4 +88,14 @@
   assign frame_written = written_q;
   assign free_count    = free_count_q;
 
+  // ---------------------------------------------------------------------------
+  // Frame reserve
+  // ---------------------------------------------------------------------------
+
+  // The count at the end of this cycle is RESERVE or less. The cycle's
+  // allocation is left out because the cycle after a header decides no
+  // header, and this keeps the header decode off the refuse flops.
+  assign reserve_d = free_valid ? (free_count_q <= (FRAME_W + 1)'(RESERVE - 1))
+                                : (free_count_q <= (FRAME_W + 1)'(RESERVE));
+
 endmodule
--- a/rtl/csu_slice.sv
+++ b/rtl/csu_slice.sv
@@ -102,6 +102,7 @@
   logic                            free_valid;
   logic [FRAME_W-1:0]              free_frame;
   logic [FRAME_W:0]                free_count;
+  logic                            reserve_d;
 
   // Stack to frame return
   logic                            pop_valid;
@@ -179,7 +180,8 @@
     .wr_bank        (wr_bank),
     .wr_frame       (wr_frame),
     .frame_written  (frame_written),
-    .free_count     (free_count)
+    .free_count     (free_count),
+    .reserve_d      (reserve_d)
   );
 
   csu_grouper u_grouper (
@@ -244,6 +246,7 @@
     .push_mask      (push_mask),
     .push_pc        (push_pc),
     .push_frame     (push_frame),
+    .reserve_d      (reserve_d),
     .refuse         (refuse),
     .spill_full_d   (spill_full_d),
     .pop_valid      (pop_valid),
--- a/rtl/csu_stack.sv
+++ b/rtl/csu_stack.sv
@@ -23,6 +23,7 @@
   input  logic [FRAME_W-1:0]       push_frame,
 
   // Call admission
+  input  logic                     reserve_d,
   output logic [31:0]              refuse,
   output logic                     spill_full_d,
 
@@ -369,7 +370,7 @@
         refuse_q[w] <= 1'b0;
       end else begin
         depth_q[w]  <= depth_d[w];
-        refuse_q[w] <= (depth_d[w] == DEPTH_W'(LEVELS));
+        refuse_q[w] <= (depth_d[w] == DEPTH_W'(LEVELS)) | ((depth_d[w] == '0) & reserve_d);
       end
     end
   end

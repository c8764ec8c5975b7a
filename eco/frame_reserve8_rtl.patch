--- a/rtl/csu_frame_alloc.sv
+++ b/rtl/csu_frame_alloc.sv
@@ -27,7 +27,7 @@
   output logic                  reserve_d
 );
 
-  localparam int RESERVE = 4;
+  localparam int RESERVE = 8;
 
   logic [FRAMES-1:0]  free_q;
   logic [FRAMES-1:0]  written_q;

--- a/tb/csu_model_slice.sv
+++ b/tb/csu_model_slice.sv
@@ -65,7 +65,7 @@
   localparam logic [1:0] BUFFER_READY   = 2'd2;
 
   // Frames held back for nested calls
-  localparam int         RESERVE        = 4;
+  localparam int         RESERVE        = 8;
 
   // Reset seen at the previous edge (holds the readies low one more cycle)
   logic                reset_seen;
--- a/tb/csu_tb.sv
+++ b/tb/csu_tb.sv
@@ -2585,36 +2585,45 @@
     bit    taken;
     int    header;
     int    hits;
+    int    presented;
+    int    freed;
+    int    refused_at_free;
+    int    taken_after_free;
 
-    // Five frames free, then four
+    // Nine frames free, then eight
     hold_frames(q, 9, FRAMES - RESERVE - 1);
     expect_free(q, RESERVE + 1);
-    expect_taken(q, first_call(9), "a depth-0 call with five frames free");
+    expect_taken(q, first_call(9), "a depth-0 call with nine frames free");
     expect_free(q, RESERVE);
-    expect_refused(q, first_call(10), 8, 8, "a depth-0 call with four frames free");
+    expect_refused(q, first_call(10), 8, 8, "a depth-0 call with eight frames free");
 
     // The refusal does not look at the mask, and a warp of WARPS or more is never refused
-    expect_refused(q, build_call(5'd10, '0, 1, -1), 3, 3, "an empty depth-0 header with four frames free");
-    expect_taken(q, build_call(5'(WARPS + 6 * q), 32'hFFFF_FFFF, 1, -1), "a bad call with four frames free");
+    expect_refused(q, build_call(5'd10, '0, 1, -1), 3, 3, "an empty depth-0 header with eight frames free");
+    expect_taken(q, build_call(5'(WARPS + 6 * q), 32'hFFFF_FFFF, 1, -1), "a bad call with eight frames free");
     expect_free(q, RESERVE);
 
-    // Nested calls take the last four, then nothing goes in and nothing is counted
-    for (int w = 0; w < RESERVE; w++)
+    // Nested calls take the last eight, the last of them from warp 9 at depth
+    // 1, then nothing goes in and nothing is counted
+    for (int w = 0; w < RESERVE - 1; w++)
       expect_taken(q, nested_call(q, w), "a nested call into the reserve");
+    expect_free(q, 1);
+    expect_taken(q, nested_call(q, 9), "a depth-1 call with one frame free");
     expect_free(q, 0);
     expect_refused(q, nested_call(q, RESERVE), 4, 0, "a nested call with no frame free");
     expect_refused(q, first_call(10), 4, 0, "a depth-0 call with no frame free");
 
-    // A depth-0 header waits for the fifth free frame and goes in the cycle
+    // A depth-0 header waits for the ninth free frame and goes in the cycle
     // after the free, one cycle before that frame's last beat
     fork
       send_call(q, first_call(10), 0, 6, 0, 0, taken);
       begin
-        for (int w = 0; w < RESERVE; w++) begin
+        for (int w = 0; w < RESERVE - 1; w++) begin
           pop_top(q, w);
           wait_frames_out(q);
         end
         pop_top(q, 9);
+        wait_frames_out(q);
+        pop_top(q, 9);
       end
     join
     wait_frames_out(q);
@@ -2624,7 +2633,7 @@
     wait_issued(q, last_call_id[q]);
     void'(claim(q, 10));
 
-    // Warp 10 holds one level and four frames are free. A header beside the
+    // Warp 10 holds one level and eight frames are free. A header beside the
     // return that pops the level sees depth 1 and goes in, in the return's
     // cycle (the push cancels the pop) and in the merge cycle after it. One
     // cycle later the warp is at depth 0 and waits for the popped frame.
@@ -2650,15 +2659,15 @@
     end
     expect_free(q, RESERVE);
 
-    // From five free, a depth-0 header swept across the cycle in which a frame
-    // is freed. The count ends at five whatever the order, so the next depth-0
+    // From nine free, a depth-0 header swept across the cycle in which a frame
+    // is freed. The count ends at nine whatever the order, so the next depth-0
     // call goes in and the one after it is refused. Odd offsets carry a bad index.
     pop_top(q, 10);
     pop_top(q, 8);
     wait_frames_out(q);
     hits = 0;
     for (int offset = 0; offset < 12; offset++) begin
-      expect_taken(q, nested_call(q, 0), "a nested call from five frames free");
+      expect_taken(q, nested_call(q, 0), "a nested call from ten frames free");
       call = first_call(9);
       if (offset % 2 == 1)
         for (int lane = 0; lane < 32; lane++)
@@ -2679,8 +2688,8 @@
       if (header == last_frame_cycle[q] - 2)
         hits++;
       expect_free(q, RESERVE + 1);
-      expect_taken(q, first_call(11), "a depth-0 call at five frames free");
-      expect_refused(q, first_call(10), 2, -1, "a depth-0 call at four frames free");
+      expect_taken(q, first_call(11), "a depth-0 call at nine frames free");
+      expect_refused(q, first_call(10), 2, -1, "a depth-0 call at eight frames free");
       pop_top(q, 11);
       pop_top(q, 9);
       wait_frames_out(q);
@@ -2689,12 +2698,50 @@
     if (hits == 0)
       fail($sformatf("quadrant %0d: no depth-0 header met a free in its own cycle", q));
 
+    // From eight free, a depth-0 header presented for one cycle and swept
+    // across the cycle in which a frame is freed. The free is counted from the
+    // end of its cycle, so only a header presented after that cycle goes in.
+    refused_at_free  = 0;
+    taken_after_free = 0;
+    for (int offset = 0; offset < 12; offset++) begin
+      expect_taken(q, nested_call(q, 0), "a nested call from ten frames free");
+      expect_taken(q, first_call(11), "a depth-0 call at nine frames free");
+      fork
+        pop_top(q, 0);
+        begin
+          wait_ticks(offset);
+          presented = cycle + 1;
+          send_call(q, first_call(9), 0, 6, 0, 1, taken);
+        end
+      join
+      wait_frames_out(q);
+      freed = last_frame_cycle[q] - 2;
+      if (taken != (presented > freed))
+        fail($sformatf("quadrant %0d: a depth-0 header at eight free in cycle %0d was %s, the frame was freed in %0d",
+                       q, presented, taken ? "taken" : "refused", freed));
+      if (presented == freed)
+        refused_at_free++;
+      if (presented == freed + 1)
+        taken_after_free++;
+      if (taken) begin
+        wait_issued(q, last_call_id[q]);
+        pop_top(q, 9);
+      end
+      pop_top(q, 11);
+      wait_frames_out(q);
+      expect_free(q, RESERVE + 2);
+    end
+    $display("quadrant %0d: %0d depth-0 headers refused in the cycle of a free, %0d taken in the cycle after",
+             q, refused_at_free, taken_after_free);
+    if (refused_at_free == 0 || taken_after_free == 0)
+      fail($sformatf("quadrant %0d: the sweep at eight free missed the cycle of the free or the one after", q));
+
     for (int w = 0; w < WARPS; w++)
       unwind(q, w);
     wait_idle(q, 2000);
   endtask
 
-  // Warps 0 to 9 park all but seven frames, and warps 10 and 11 call and
+  // Warps 0 to 9 park all but eleven frames, and warps 10 and 11 call and
   // nest around the reserve while each reset is applied alone. Three levels
   // a warp leave a frame for every nested call, so the traffic cannot stall.
   task automatic test_reserve_reset();
@@ -2763,7 +2810,7 @@
     for (int q = 0; q < 4; q++)
       ret_on[q] = 1'b0;
 
-    // The count starts again from 64, so the reserve engages at 60 held
+    // The count starts again from 64, so the reserve engages at 56 held
     fork
       reserve_again(0);
       reserve_again(1);
@@ -2776,7 +2823,7 @@
     expect_free(q, FRAMES);
     hold_frames(q, WARPS - 1, FRAMES - RESERVE);
     expect_free(q, RESERVE);
-    expect_refused(q, first_call(WARPS - 1), 6, 6, "a depth-0 call at four frames free after the core reset");
+    expect_refused(q, first_call(WARPS - 1), 6, 6, "a depth-0 call at eight frames free after the core reset");
     for (int w = 0; w < WARPS; w++)
       unwind(q, w);
     wait_idle(q, 2000);
@@ -2804,7 +2851,7 @@
     return 1'b0;
   endfunction
 
-  // Warps 0 to 10 hold all frames but four, each waiting on one nested call,
+  // Warps 0 to 10 hold all frames but eight, each waiting on one nested call,
   // and warp 11 presents its first call. The header is refused, and the
   // nested calls that will free frames go in behind it.
   task automatic r7_case(int q);
@@ -2838,7 +2885,7 @@
     // The scheduler gives up on the header and a nested call goes in the next cycle
     send_call(q, first_call(holders), 0, 6, 0, 3, taken);
     if (taken)
-      fail($sformatf("quadrant %0d: warp %0d's first call was taken with four frames free", q, holders));
+      fail($sformatf("quadrant %0d: warp %0d's first call was taken with eight frames free", q, holders));
     last_refused = cycle;
     send_call(q, nested_call(q, 0), 0, 6, 0, 1, taken);
     if (!taken || last_header_cycle[q] != last_refused + 1)
--- a/tb/csu_tb_pkg.sv
+++ b/tb/csu_tb_pkg.sv
@@ -51,7 +51,7 @@
   // ---------------------------------------------------------------------------
 
   // Frames that a slice keeps for nested calls
-  localparam int RESERVE = 4;
+  localparam int RESERVE = 8;
 
   // Call mask of level d in a chain of nested calls, each from lanes of the level below
   function automatic logic [31:0] nest_mask(int level);

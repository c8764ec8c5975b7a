--- a/tb/csu_model_slice.sv
+++ b/tb/csu_model_slice.sv
@@ -64,6 +64,9 @@
   localparam logic [1:0] BUFFER_FILLING = 2'd1;
   localparam logic [1:0] BUFFER_READY   = 2'd2;
 
+  // Frames held back for nested calls
+  localparam int         RESERVE        = 4;
+
   // Reset seen at the previous edge (holds the readies low one more cycle)
   logic                reset_seen;
   // A netlist run starts from a random model state, so the model's own
@@ -699,8 +702,13 @@
                   (buffer_state[0] == BUFFER_FREE || buffer_state[1] == BUFFER_FREE) &&
                   !spill_valid));
       ret_ready_q = !reset_seen && popq_count + int'(take_return) < POPQ;
+      // The count here includes this cycle's allocation, which the slice's
+      // reserve flag leaves out. The next cycle decides no header, so the two
+      // agree at call_ready.
       for (int warp = 0; warp < 32; warp++)
-        refuse_q[warp] = (warp < WARPS) ? depth[warp] == 4'd8 : 1'b0;
+        refuse_q[warp] = (warp < WARPS) ? depth[warp] == 4'd8 ||
+                                          (depth[warp] == 4'd0 && count_ones(frame_free) <= RESERVE)
+                                        : 1'b0;
 
       return_valid = take_return;
       return_warp  = ret_warp;
--- a/tb/csu_tb.sv
+++ b/tb/csu_tb.sv
@@ -291,6 +291,9 @@
   int           refused_min [4];
   int           refused_max [4];
   bit           refuse_quiet [4];
+  int           frames_held [4];
+  int           last_frame_cycle [4];
+  int           reserve_refusals [4];
   int           n_fills     = 0;
   int           n_reads     = 0;
   int           core_resets = 0;
@@ -381,6 +384,8 @@
       last_call_id[q]     = -1;
       last_header_cycle[q] = -1;
       last_return_cycle[q] = -1;
+      last_frame_cycle[q]  = -1;
+      reserve_refusals[q]  = 0;
       for (int w = 0; w < 32; w++) begin
         call_busy[q][w] = 1'b0;
         ret_busy[q][w]  = 1'b0;
@@ -419,6 +424,7 @@
       refused_min[q]  = 0;
       refused_max[q]  = 0;
       refuse_quiet[q] = 1'b0;
+      frames_held[q]  = 0;
       issue_held[q]   = 1'b0;
       frame_held[q]   = 1'b0;
       epoch[q]++;
@@ -724,6 +730,8 @@
           refused_max[q]++;
           if (refuse_quiet[q])
             refused_min[q]++;
+        end else if (depth_prev[q][call_data[q][4:0]] == 0) begin
+          check_reserve(q, call_data[q][4:0]);
         end
 
       if (ret_taken[q]) begin
@@ -760,6 +768,26 @@
       measure_group_rate();
   endfunction
 
+  // A depth-0 header needs more than RESERVE frames free at the end of the
+  // previous cycle. frames_held counts a frame until its last beat has left,
+  // so the slice may hold one frame fewer while a popped frame streams out.
+  function automatic void check_reserve(int q, logic [4:0] warp);
+    int free_low;
+    int free_high;
+    free_low  = FRAMES - frames_held[q];
+    free_high = free_low + int'(exp_frame[q].size() != 0);
+    if (free_low > RESERVE)
+      return;
+    refused_max[q]++;
+    if (free_high > RESERVE)
+      return;
+    if (dut_call_ready[q])
+      fail($sformatf("call_ready_q%0d is high for warp %0d at depth 0 with %0d frames free", q, warp, free_low));
+    if (refuse_quiet[q] && free_low > 0)
+      refused_min[q]++;
+    reserve_refusals[q]++;
+  endfunction
+
   function automatic void process_return(int q, logic [4:0] warp, logic [31:0] mask);
     level_t top;
     int     level;
@@ -831,6 +859,7 @@
       last_call_id[q] = id;
       last_header_cycle[q] = cycle;
       n_calls[q]++;
+      frames_held[q]++;
 
       level.id        = id;
       level.call_mask = call.mask;
@@ -1010,6 +1039,8 @@
     if (beat == 4) begin
       void'(exp_frame[q].pop_front());
       frame_beat[q] = 0;
+      frames_held[q]--;
+      last_frame_cycle[q] = cycle;
     end else begin
       frame_beat[q] = beat + 1;
     end
@@ -1622,6 +1653,8 @@
       expect_reg(base | 12'h014, 0, $sformatf("ERR_STATUS of slice %0d after clearing", q));
     end
 
+    $display("cycles with a depth-0 header held off by the reserve: %0d, %0d, %0d, %0d",
+             reserve_refusals[0], reserve_refusals[1], reserve_refusals[2], reserve_refusals[3]);
     expect_reg(12'h000, CSU_ID,    "ID");
     expect_reg(12'h010, WARPS,     "CONFIG");
     expect_reg(12'h008, n_fills,   "FILL_COUNT");
@@ -2800,6 +2833,410 @@
       fail("the sweep did not span both writes cut by the resets and writes acknowledged before them");
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Frame reserve
+  // ---------------------------------------------------------------------------
+
+  function automatic logic [11:0] slice_base(int q);
+    return 12'((q + 1) << 8);
+  endfunction
+
+  function automatic call_t first_call(int warp);
+    return build_call(5'(warp), 32'hFFFF_FFFF, 1, -1);
+  endfunction
+
+  // From the lanes of the warp's top level in a chain that hold_frames built
+  function automatic call_t nested_call(int q, int warp);
+    return build_call(5'(warp), nest_mask(depth_of(q, warp)), 1, -1);
+  endfunction
+
+  // Levels of nested calls on warps 0 to holders-1, total in all
+  task automatic hold_frames(int q, int holders, int total);
+    logic [31:0] masks [$];
+    int          count;
+    for (int w = 0; w < holders; w++) begin
+      count = total / holders + ((w < total % holders) ? 1 : 0);
+      masks.delete();
+      for (int level = 0; level < count; level++)
+        masks.push_back(nest_mask(level));
+      build_levels(q, w, masks);
+    end
+  endtask
+
+  task automatic wait_frames_out(int q);
+    int waited;
+    waited = 0;
+    while (exp_frame[q].size() != 0) begin
+      @(tick);
+      if (++waited > 1000)
+        fail($sformatf("quadrant %0d did not stream its popped frames within 1000 cycles", q));
+    end
+    wait_ticks(2);
+  endtask
+
+  task automatic expect_free(int q, int count);
+    expect_reg(slice_base(q) | 12'h01C, 32'(count), $sformatf("FREE_FRAMES of slice %0d", q));
+  endtask
+
+  // Taken in the first cycle in which it is presented
+  task automatic expect_taken(int q, call_t call, string what);
+    bit taken;
+    send_call(q, call, 0, 6, 0, 1, taken);
+    if (!taken)
+      fail($sformatf("quadrant %0d: %s was not taken at once", q, what));
+    if (call.warp < WARPS && call.mask != 0) begin
+      wait_issued(q, last_call_id[q]);
+      void'(claim(q, call.warp));
+    end
+  endtask
+
+  // Presented for the given cycles and never taken. REFUSED must rise by
+  // counted over them, unless counted is negative.
+  task automatic expect_refused(int q, call_t call, int cycles, int counted, string what);
+    logic [31:0] count_start;
+    logic [31:0] count_end;
+    bit          taken;
+    if (counted >= 0)
+      reg_read(slice_base(q) | 12'h010, count_start);
+    send_call(q, call, 0, 6, 0, cycles, taken);
+    if (taken)
+      fail($sformatf("quadrant %0d: %s was taken", q, what));
+    if (counted >= 0) begin
+      reg_read(slice_base(q) | 12'h010, count_end);
+      if (count_end - count_start != 32'(counted))
+        fail($sformatf("quadrant %0d: REFUSED rose by %0d over %s, expected %0d",
+                       q, count_end - count_start, what, counted));
+    end
+  endtask
+
+  // The rest of the warp's top level returns, which pops it
+  task automatic pop_top(int q, int warp);
+    level_t top;
+    void'(claim(q, warp));
+    top = stack[q][warp][depth_of(q, warp) - 1];
+    return_now(q, warp, top.call_mask & ~top.returned);
+  endtask
+
+  task automatic wait_reserve_active(int limit);
+    int start [4];
+    int waited;
+    bit active;
+    for (int q = 0; q < 4; q++)
+      start[q] = reserve_refusals[q];
+    waited = 0;
+    do begin
+      @(tick);
+      active = 1'b1;
+      for (int q = 0; q < 4; q++)
+        if (reserve_refusals[q] == start[q])
+          active = 1'b0;
+      if (++waited > limit)
+        fail($sformatf("not every slice refused a depth-0 header for the reserve within %0d cycles", limit));
+    end while (!active);
+  endtask
+
+  task automatic test_reserve();
+    knob_lat_min = 1;
+    knob_lat_max = 4;
+    fork
+      reserve_edges(0);
+      reserve_edges(1);
+      reserve_edges(2);
+      reserve_edges(3);
+    join
+  endtask
+
+  task automatic reserve_edges(int q);
+    call_t call;
+    bit    taken;
+    int    header;
+    int    hits;
+
+    // Five frames free, then four
+    hold_frames(q, 9, FRAMES - RESERVE - 1);
+    expect_free(q, RESERVE + 1);
+    expect_taken(q, first_call(9), "a depth-0 call with five frames free");
+    expect_free(q, RESERVE);
+    expect_refused(q, first_call(10), 8, 8, "a depth-0 call with four frames free");
+
+    // The refusal does not look at the mask, and a warp of WARPS or more is never refused
+    expect_refused(q, build_call(5'd10, '0, 1, -1), 3, 3, "an empty depth-0 header with four frames free");
+    expect_taken(q, build_call(5'(WARPS + 6 * q), 32'hFFFF_FFFF, 1, -1), "a bad call with four frames free");
+    expect_free(q, RESERVE);
+
+    // Nested calls take the last four, then nothing goes in and nothing is counted
+    for (int w = 0; w < RESERVE; w++)
+      expect_taken(q, nested_call(q, w), "a nested call into the reserve");
+    expect_free(q, 0);
+    expect_refused(q, nested_call(q, RESERVE), 4, 0, "a nested call with no frame free");
+    expect_refused(q, first_call(10), 4, 0, "a depth-0 call with no frame free");
+
+    // A depth-0 header waits for the fifth free frame and goes in the cycle
+    // after the free, one cycle before that frame's last beat
+    fork
+      send_call(q, first_call(10), 0, 6, 0, 0, taken);
+      begin
+        for (int w = 0; w < RESERVE; w++) begin
+          pop_top(q, w);
+          wait_frames_out(q);
+        end
+        pop_top(q, 9);
+      end
+    join
+    wait_frames_out(q);
+    if (last_header_cycle[q] != last_frame_cycle[q] - 1)
+      fail($sformatf("quadrant %0d: depth-0 header taken in cycle %0d, the freed frame's last beat left in %0d",
+                     q, last_header_cycle[q], last_frame_cycle[q]));
+    wait_issued(q, last_call_id[q]);
+    void'(claim(q, 10));
+
+    // Warp 10 holds one level and four frames are free. A header beside the
+    // return that pops the level sees depth 1 and goes in, in the return's
+    // cycle (the push cancels the pop) and in the merge cycle after it. One
+    // cycle later the warp is at depth 0 and waits for the popped frame.
+    for (int offset = 0; offset < 3; offset++) begin
+      fork
+        pop_top(q, 10);
+        begin
+          wait_ticks(offset);
+          send_call(q, first_call(10), 0, 6, 0, (offset < 2) ? 1 : 0, taken);
+        end
+      join
+      if (!taken)
+        fail($sformatf("quadrant %0d: a header %0d cycles after its warp's popping return was refused", q, offset));
+      if (offset < 2 && last_header_cycle[q] - last_return_cycle[q] != offset)
+        fail($sformatf("quadrant %0d: a header %0d cycles after its warp's popping return was not taken at once",
+                       q, offset));
+      wait_frames_out(q);
+      if (offset == 2 && last_header_cycle[q] != last_frame_cycle[q] - 1)
+        fail($sformatf("quadrant %0d: a header after its warp's last pop went in in cycle %0d, the frame's last beat left in %0d",
+                       q, last_header_cycle[q], last_frame_cycle[q]));
+      wait_issued(q, last_call_id[q]);
+      void'(claim(q, 10));
+    end
+    expect_free(q, RESERVE);
+
+    // From five free, a depth-0 header swept across the cycle in which a frame
+    // is freed. The count ends at five whatever the order, so the next depth-0
+    // call goes in and the one after it is refused. Odd offsets carry a bad index.
+    pop_top(q, 10);
+    pop_top(q, 8);
+    wait_frames_out(q);
+    hits = 0;
+    for (int offset = 0; offset < 12; offset++) begin
+      expect_taken(q, nested_call(q, 0), "a nested call from five frames free");
+      call = first_call(9);
+      if (offset % 2 == 1)
+        for (int lane = 0; lane < 32; lane++)
+          call.index[16*lane +: 16] = 16'h0400 | 16'(offset);
+      fork
+        pop_top(q, 0);
+        begin
+          wait_ticks(offset);
+          send_call(q, call, 0, 6, 0, 1, taken);
+          header = last_header_cycle[q];
+        end
+      join
+      if (!taken)
+        fail($sformatf("quadrant %0d: a depth-0 call %0d cycles after a popping return was refused", q, offset));
+      wait_issued(q, last_call_id[q]);
+      void'(claim(q, 9));
+      wait_frames_out(q);
+      if (header == last_frame_cycle[q] - 2)
+        hits++;
+      expect_free(q, RESERVE + 1);
+      expect_taken(q, first_call(11), "a depth-0 call at five frames free");
+      expect_refused(q, first_call(10), 2, -1, "a depth-0 call at four frames free");
+      pop_top(q, 11);
+      pop_top(q, 9);
+      wait_frames_out(q);
+    end
+    $display("quadrant %0d: %0d depth-0 headers taken in the cycle of a free", q, hits);
+    if (hits == 0)
+      fail($sformatf("quadrant %0d: no depth-0 header met a free in its own cycle", q));
+
+    for (int w = 0; w < WARPS; w++)
+      unwind(q, w);
+    wait_idle(q, 2000);
+  endtask
+
+  // Warps 0 to 9 park all but seven frames, and warps 10 and 11 call and
+  // nest around the reserve while each reset is applied alone. Three levels
+  // a warp leave a frame for every nested call, so the traffic cannot stall.
+  task automatic test_reserve_reset();
+    int waited;
+    bit busy;
+
+    fork
+      hold_frames(0, 10, FRAMES - RESERVE - 3);
+      hold_frames(1, 10, FRAMES - RESERVE - 3);
+      hold_frames(2, 10, FRAMES - RESERVE - 3);
+      hold_frames(3, 10, FRAMES - RESERVE - 3);
+    join
+    knob_pause_pct      = 10;
+    knob_groups_max     = 3;
+    knob_lat_max        = 8;
+    knob_nested_pct     = 60;
+    knob_max_depth      = 3;
+    knob_split_pct      = 20;
+    knob_issue_stall    = 10;
+    knob_frame_stall    = 10;
+    knob_burst          = 3;
+    knob_withdraw_after = 3;
+    reg_agent_on        = 1'b1;
+    set_traffic(1'b1);
+
+    // Register-port reset
+    wait_reserve_active(3000);
+    nx_reg_rst_n = 1'b0;
+    wait_ticks(32);
+    nx_reg_rst_n = 1'b1;
+    wait_reserve_active(3000);
+
+    // Warps 10 and 11 drain, and the count is back at the parked frames
+    for (int q = 0; q < 4; q++)
+      call_on[q] = 1'b0;
+    waited = 0;
+    do begin
+      @(tick);
+      busy = 1'b0;
+      for (int q = 0; q < 4; q++)
+        if (!warp_idle(q, 10) || !warp_idle(q, 11) || exp_frame[q].size() != 0)
+          busy = 1'b1;
+      if (++waited > 5000)
+        fail("warps 10 and 11 did not drain within 5000 cycles");
+    end while (busy);
+    reg_agent_on = 1'b0;
+    while (reg_busy)
+      @(tick);
+    for (int q = 0; q < 4; q++)
+      expect_free(q, RESERVE + 3);
+
+    // Core reset
+    reg_agent_on = 1'b1;
+    for (int q = 0; q < 4; q++)
+      call_on[q] = 1'b1;
+    wait_reserve_active(3000);
+    core_reset_pulse(rand_range(8, 20));
+    wait_ticks(400);
+    set_traffic(1'b0);
+    for (int q = 0; q < 4; q++)
+      ret_on[q] = 1'b1;
+    wait_all_idle(5000);
+    reg_agent_on = 1'b0;
+    while (reg_busy)
+      @(tick);
+    for (int q = 0; q < 4; q++)
+      ret_on[q] = 1'b0;
+
+    // The count starts again from 64, so the reserve engages at 60 held
+    fork
+      reserve_again(0);
+      reserve_again(1);
+      reserve_again(2);
+      reserve_again(3);
+    join
+  endtask
+
+  task automatic reserve_again(int q);
+    expect_free(q, FRAMES);
+    hold_frames(q, WARPS - 1, FRAMES - RESERVE);
+    expect_free(q, RESERVE);
+    expect_refused(q, first_call(WARPS - 1), 6, 6, "a depth-0 call at four frames free after the core reset");
+    for (int w = 0; w < WARPS; w++)
+      unwind(q, w);
+    wait_idle(q, 2000);
+  endtask
+
+  // Lanes return slowly, so frames come back one at a time
+  task automatic test_reserve_r7();
+    knob_lat_min = 16;
+    knob_lat_max = 32;
+    fork
+      r7_case(0);
+      r7_case(1);
+      r7_case(2);
+      r7_case(3);
+    join
+  endtask
+
+  function automatic bit returns_pending(int q);
+    for (int i = 0; i < items[q].size(); i++)
+      if (items[q][i].level == depth_of(q, items[q][i].warp))
+        return 1'b1;
+    for (int w = 0; w < 32; w++)
+      if (ret_busy[q][w])
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // Warps 0 to 10 hold all frames but four, each waiting on one nested call,
+  // and warp 11 presents its first call. The header is refused, and the
+  // nested calls that will free frames go in behind it.
+  task automatic r7_case(int q);
+    item_t       item;
+    bit          taken;
+    int          holders;
+    int          next;
+    int          behind;
+    int          last_refused;
+
+    holders = WARPS - 1;
+    hold_frames(q, holders, FRAMES - RESERVE);
+
+    // Lanes of each level that nest no further return once their level is on top
+    item.due    = cycle;
+    item.nested = 1'b0;
+    for (int w = 0; w < holders; w++)
+      for (int level = 1; level <= depth_of(q, w); level++) begin
+        item.warp  = 5'(w);
+        item.level = level;
+        item.mask  = nest_mask(level - 1) & ~nest_mask(level);
+        if (item.mask != 0)
+          items[q].push_back(item);
+      end
+    ret_on[q] = 1'b1;
+    while (returns_pending(q))
+      @(tick);
+
+    expect_refused(q, first_call(holders), 6, 6, "the first call of the last warp");
+
+    // The scheduler gives up on the header and a nested call goes in the next cycle
+    send_call(q, first_call(holders), 0, 6, 0, 3, taken);
+    if (taken)
+      fail($sformatf("quadrant %0d: warp %0d's first call was taken with four frames free", q, holders));
+    last_refused = cycle;
+    send_call(q, nested_call(q, 0), 0, 6, 0, 1, taken);
+    if (!taken || last_header_cycle[q] != last_refused + 1)
+      fail($sformatf("quadrant %0d: the nested call did not go in the cycle after the refused header", q));
+
+    // The first call is tried again between the nested calls
+    next   = 1;
+    behind = 1;
+    forever begin
+      send_call(q, first_call(holders), 0, 6, 0, 2, taken);
+      if (taken)
+        break;
+      if (next < holders) begin
+        send_call(q, nested_call(q, next), 0, 6, 0, 2, taken);
+        if (taken) begin
+          next++;
+          behind++;
+        end
+      end
+    end
+    $display("quadrant %0d: warp %0d's first call went in after %0d nested calls", q, holders, behind);
+    if (behind < RESERVE)
+      fail($sformatf("quadrant %0d: only %0d nested calls went in ahead of the first call", q, behind));
+
+    while (next < holders) begin
+      send_call(q, nested_call(q, next), 0, 6, 0, 0, taken);
+      next++;
+    end
+    wait_idle(q, 20000);
+    ret_on[q] = 1'b0;
+  endtask
+
   // ===========================================================================
   // Main sequence
   // ===========================================================================
@@ -2865,6 +3302,9 @@
         "reg_reset":  test_reg_reset();
         "reg_reset_read": test_reg_reset_read();
         "reg_reset_both": test_reg_reset_both();
+        "reserve":       test_reserve();
+        "reserve_reset": test_reserve_reset();
+        "reserve_r7":    test_reserve_r7();
         default:    fail($sformatf("unknown test '%s'", tests[n]));
       endcase
 
--- a/tb/csu_tb_pkg.sv
+++ b/tb/csu_tb_pkg.sv
@@ -47,6 +47,25 @@
   } item_t;
 
   // ---------------------------------------------------------------------------
+  // Frame reserve
+  // ---------------------------------------------------------------------------
+
+  // Frames that a slice keeps for nested calls
+  localparam int RESERVE = 4;
+
+  // Call mask of level d in a chain of nested calls, each from lanes of the level below
+  function automatic logic [31:0] nest_mask(int level);
+    case (level)
+      0:       return 32'hFFFF_FFFF;
+      1:       return 32'h0000_FFFF;
+      2:       return 32'h0000_00FF;
+      3:       return 32'h0000_000F;
+      4:       return 32'h0000_0003;
+      default: return 32'h0000_0001;
+    endcase
+  endfunction
+
+  // ---------------------------------------------------------------------------
   // Beat packing
   // ---------------------------------------------------------------------------
 

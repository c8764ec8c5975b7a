// =============================================================================
// csu_stack.sv : per-warp reconvergence stack and return merge
// =============================================================================

module csu_stack
  import csu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Return channel
  input  logic                     ret_valid,
  input  logic [WARP_W-1:0]        ret_warp,
  input  logic [LANES-1:0]         ret_mask,
  output logic                     ret_ready,

  // Push from the header register
  input  logic                     push_valid,
  input  logic [WARP_W-1:0]        push_warp,
  input  logic [LANES-1:0]         push_mask,
  input  logic [31:0]              push_pc,
  input  logic [FRAME_W-1:0]       push_frame,

  // Call admission
  output logic [31:0]              refuse,
  output logic                     spill_full_d,

  // Pop to the frame return
  output logic                     pop_valid,
  output logic [WARP_W-1:0]        pop_warp,
  output logic [LANES-1:0]         pop_mask,
  output logic [31:0]              pop_pc,
  output logic [FRAME_W-1:0]       pop_frame,
  input  logic [2:0]               popq_count_d,

  // Events
  output logic                     ev_return,
  output logic                     ev_pop,
  output logic                     ev_err_lane,
  output logic                     ev_err_empty,
  output logic                     ev_err_warp,

  // Debug reads
  input  logic [WARP_W-1:0]        debug_warp,
  output logic [DEPTH_W-1:0]       debug_depth,
  output logic [LANES-1:0]         debug_call,
  output logic [LANES-1:0]         debug_returned
);

  typedef struct packed {
    logic [FRAME_W-1:0]  frame;
    logic [31:0]         pc;
    logic [LANES-1:0]    returned;
    logic [LANES-1:0]    call;
  } level_t;

  localparam int MACRO_W = 64;

  function automatic logic [WARPS-1:0] warp_decode(input logic [WARP_W-1:0] warp);
    logic [WARPS-1:0] hot;
    for (int w = 0; w < WARPS; w++) begin
      hot[w] = (warp == WARP_W'(w));
    end
    return hot;
  endfunction

  function automatic logic [STACK_ADDR_W-1:0] stack_addr(input logic [WARP_W-1:0]  warp,
                                                         input logic [DEPTH_W-1:0] slot);
    return STACK_ADDR_W'(warp) * STACK_ADDR_W'(STACK_STRIDE) + STACK_ADDR_W'(slot);
  endfunction

  // Return register
  logic                            reset_q;
  logic                            ret_ready_q;
  logic                            ret_valid_q;
  logic                            ret_good_q;
  logic                            ret_bad_q;
  logic [WARPS-1:0]                ret_hot_q;
  logic [WARPS-1:0]                check_hot_q;
  logic [WARP_W-1:0]               ret_warp_q;
  logic [LANES-1:0]                ret_mask_q;
  logic                            ret_take;

  // Per-warp state
  logic [WARPS-1:0][DEPTH_W-1:0]   depth_q;
  logic [WARPS-1:0][DEPTH_W-1:0]   depth_d;
  logic [WARPS-1:0]                refuse_q;
  level_t [WARPS-1:0]              top_q;
  level_t [WARPS-1:0]              top_d;
  logic [WARPS-1:0]                top_enable;
  logic [WARPS-1:0]                top_clk;

  // Refill landing
  logic [WARPS-1:0]                refill_hot_q;
  logic                            refill_spill_q;
  logic [LEVEL_W-1:0]              macro_rdata;
  level_t                          macro_level;
  level_t                          refill_level;

  // Spill buffer
  logic                            spill_valid_q;
  logic [STACK_ADDR_W-1:0]         spill_addr_q;
  level_t                          spill_level_q;

  // Merge
  level_t                          top_select;
  logic [LANES-1:0]                merge_call;
  logic [31:0]                     merge_pc;
  logic [FRAME_W-1:0]              merge_frame;
  logic                            refill_hit;
  logic                            open_top;
  logic                            open_macro;
  logic                            open_spill;
  logic                            open_refill;
  logic                            all_returned;
  logic [DEPTH_W-1:0]              merge_depth;
  logic                            merge_empty;
  logic                            lane_fail;
  logic [LANES-1:0]                merge_mask;
  logic                            pop;
  logic [WARPS-1:0]                pop_hot;

  // Push
  logic [WARPS-1:0]                push_hot;
  logic [DEPTH_W-1:0]              push_depth;
  logic                            push_same;
  logic                            push_refill_hit;
  level_t                          push_select;
  level_t                          push_level;
  level_t                          spill_level;
  logic                            spill_issue;

  // Stack macro port
  logic                            refill_issue;
  logic [STACK_ADDR_W-1:0]         refill_addr;
  logic                            spill_write;
  logic                            macro_ce;
  logic                            macro_we;
  logic [STACK_ADDR_W-1:0]         macro_addr;
  logic [2*MACRO_W-1:0]            macro_wdata;
  logic [2*MACRO_W-1:0]            macro_rdata_full;

  // Debug
  logic [WARPS-1:0]                debug_hot;
  level_t                          debug_select;

  // ---------------------------------------------------------------------------
  // Return channel
  // ---------------------------------------------------------------------------

  assign ret_take  = ret_valid & ret_ready_q;
  assign ret_ready = ret_ready_q;

  // The ready flop must stay low for the first cycle after reset, so it
  // reads a copy of the reset delayed by one cycle. check_hot_q copies
  // ret_hot_q for the lane check and the depth select alone, so the counter
  // select does not wait behind the buffer tree of the top entry select.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_q     <= 1'b1;
      ret_ready_q <= 1'b0;
      ret_valid_q <= 1'b0;
      ret_good_q  <= 1'b0;
      ret_bad_q   <= 1'b0;
      ret_hot_q   <= '0;
      check_hot_q <= '0;
    end else begin
      reset_q     <= 1'b0;
      ret_ready_q <= ~reset_q & ((4'(popq_count_d) + 4'(ret_take)) < 4'(POPQ));
      ret_valid_q <= ret_take;
      ret_good_q  <= ret_take & (ret_warp < WARP_W'(WARPS));
      ret_bad_q   <= ret_take & (ret_warp >= WARP_W'(WARPS));
      ret_hot_q   <= ret_take ? warp_decode(ret_warp) : '0;
      check_hot_q <= ret_take ? warp_decode(ret_warp) : '0;
    end
  end

  always_ff @(posedge clk) begin
    ret_warp_q <= ret_warp;
    ret_mask_q <= ret_mask;
  end

  // ---------------------------------------------------------------------------
  // Refill data
  // ---------------------------------------------------------------------------

  assign macro_rdata  = macro_rdata_full[LEVEL_W-1:0];
  assign macro_level  = level_t'(macro_rdata);
  assign refill_level = refill_spill_q ? spill_level_q : macro_level;

  // ---------------------------------------------------------------------------
  // Return merge
  // ---------------------------------------------------------------------------

  // The warp select is an AND-OR on the one-hot warp of the return register.
  // A refill that lands this cycle for the same warp replaces the stale
  // top entry, and its own pop compare keeps the macro data off the wide mux.
  always_comb begin
    top_select  = '0;
    merge_depth = '0;
    for (int w = 0; w < WARPS; w++) begin
      top_select  = top_select | (top_q[w] & {LEVEL_W{ret_hot_q[w]}});
      merge_depth = merge_depth | (depth_q[w] & {DEPTH_W{check_hot_q[w]}});
    end
  end

  assign refill_hit   = |(ret_hot_q & refill_hot_q);
  assign merge_call   = refill_hit ? refill_level.call : top_select.call;
  assign merge_pc     = refill_hit ? refill_level.pc : top_select.pc;
  assign merge_frame  = refill_hit ? refill_level.frame : top_select.frame;

  // The macro read data drive only their own compare ahead of the pop, and
  // the spill buffer's compare runs beside it from flops.
  assign open_top     = |(top_select.call & ~top_select.returned & ~ret_mask_q);
  assign open_macro   = |(macro_level.call & ~macro_level.returned & ~ret_mask_q);
  assign open_spill   = |(spill_level_q.call & ~spill_level_q.returned & ~ret_mask_q);
  assign open_refill  = refill_spill_q ? open_spill : open_macro;
  assign all_returned = refill_hit ? ~open_refill : ~open_top;

  assign merge_empty  = (merge_depth == '0);

  csu_lane_depth u_lane_depth (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push_hot    (push_hot),
    .push_mask   (push_mask),
    .merge_hot   (ret_hot_q),
    .check_hot   (check_hot_q),
    .pop         (pop),
    .pop_mask    (merge_call),
    .check_depth (merge_depth),
    .check_mask  (ret_mask_q),
    .check_fail  (lane_fail)
  );

  // A failed lane check drops the whole mask. An empty stack or a bad warp
  // needs no mask gating because nothing valid is written back then.
  assign merge_mask = ret_mask_q & {LANES{~lane_fail}};

  assign pop     = ret_good_q & ~merge_empty & ~lane_fail & all_returned;
  assign pop_hot = ret_hot_q & {WARPS{pop}};

  assign ev_return    = ret_valid_q;
  assign ev_pop       = pop;
  assign ev_err_warp  = ret_bad_q;
  assign ev_err_empty = ret_good_q & merge_empty;
  assign ev_err_lane  = ret_good_q & ~merge_empty & lane_fail;

  assign pop_valid = pop;
  assign pop_warp  = ret_warp_q;
  assign pop_mask  = merge_call;
  assign pop_pc    = merge_pc;
  assign pop_frame = merge_frame;

  // ---------------------------------------------------------------------------
  // Push and spill
  // ---------------------------------------------------------------------------

  assign push_hot = push_valid ? warp_decode(push_warp) : '0;

  always_comb begin
    push_select = '0;
    push_depth  = '0;
    for (int w = 0; w < WARPS; w++) begin
      push_select = push_select | (top_q[w] & {LEVEL_W{push_hot[w]}});
      push_depth  = push_depth | (depth_q[w] & {DEPTH_W{push_hot[w]}});
    end
  end

  assign push_same       = |(push_hot & ret_hot_q);
  assign push_refill_hit = |(push_hot & refill_hot_q);

  assign push_level.call     = push_mask;
  assign push_level.returned = '0;
  assign push_level.pc       = push_pc;
  assign push_level.frame    = push_frame;

  // The spilled level is the old top as this cycle sees it, with a landing
  // refill and a same-cycle merge applied.
  always_comb begin
    spill_level = push_refill_hit ? refill_level : push_select;
    spill_level.returned = spill_level.returned | (merge_mask & {LANES{push_same}});
  end

  assign spill_issue = push_valid & (push_depth != '0) & ~(push_same & pop);

  // ---------------------------------------------------------------------------
  // Stack macro port
  // ---------------------------------------------------------------------------

  // A push that cancels a pop of the same warp leaves the new level on top,
  // so the refill read is skipped.
  assign refill_issue = pop & (merge_depth >= DEPTH_W'(2)) & ~push_same;
  assign refill_addr  = stack_addr(ret_warp_q, merge_depth - DEPTH_W'(2));
  assign spill_write  = spill_valid_q & ~refill_issue;

  assign macro_ce    = refill_issue | spill_valid_q;
  assign macro_we    = spill_write;
  assign macro_addr  = spill_write ? spill_addr_q : refill_addr;
  assign macro_wdata = {{(2*MACRO_W-LEVEL_W){1'b0}}, spill_level_q};

  csu_sram_128x64 u_stack_lo (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (macro_wdata[MACRO_W-1:0]),
    .rdata (macro_rdata_full[MACRO_W-1:0])
  );

  csu_sram_128x64 u_stack_hi (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (macro_wdata[2*MACRO_W-1:MACRO_W]),
    .rdata (macro_rdata_full[2*MACRO_W-1:MACRO_W])
  );

  // The spill buffer keeps its contents through the cycle in which a refill
  // reads it, because the refill read holds off the spill write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_valid_q  <= 1'b0;
      refill_hot_q   <= '0;
      refill_spill_q <= 1'b0;
    end else begin
      spill_valid_q  <= spill_issue | (spill_valid_q & refill_issue);
      refill_hot_q   <= refill_issue ? ret_hot_q : '0;
      refill_spill_q <= spill_valid_q & (spill_addr_q == refill_addr);
    end
  end

  // The buffer is always empty when a push arrives, so its data are loaded on
  // every push and the late pop decision only sets the valid flag.
  always_ff @(posedge clk) begin
    if (push_valid) begin
      spill_addr_q  <= stack_addr(push_warp, push_depth - DEPTH_W'(1));
      spill_level_q <= spill_level;
    end
  end

  assign spill_full_d = spill_issue | (spill_valid_q & refill_issue);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [2*MACRO_W-LEVEL_W-1:0] macro_rdata_unused;
  /* verilator lint_on UNUSEDSIGNAL */
  assign macro_rdata_unused = macro_rdata_full[2*MACRO_W-1:LEVEL_W];

  // ---------------------------------------------------------------------------
  // Depth and refusal
  // ---------------------------------------------------------------------------

  for (genvar w = 0; w < WARPS; w++) begin : g_depth
    always_comb begin
      depth_d[w] = depth_q[w];
      if (push_hot[w] && !pop_hot[w]) begin
        depth_d[w] = depth_q[w] + DEPTH_W'(1);
      end else if (pop_hot[w] && !push_hot[w]) begin
        depth_d[w] = depth_q[w] - DEPTH_W'(1);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        depth_q[w]  <= '0;
        refuse_q[w] <= 1'b0;
      end else begin
        depth_q[w]  <= depth_d[w];
        refuse_q[w] <= (depth_d[w] == DEPTH_W'(LEVELS));
      end
    end
  end

  assign refuse = {{(32-WARPS){1'b0}}, refuse_q};

  // ---------------------------------------------------------------------------
  // Top entries
  // ---------------------------------------------------------------------------

  // Each warp's entry is written in parallel from its own old value, so the
  // merged returned mask never passes through the warp select. A pop writes
  // a stale merge, which is harmless because the refill, a push or the empty
  // depth replaces it.
  for (genvar w = 0; w < WARPS; w++) begin : g_top
    level_t base;
    level_t entry_q;

    always_comb begin
      base = refill_hot_q[w] ? refill_level : top_q[w];
      base.returned = base.returned | (merge_mask & {LANES{ret_hot_q[w]}});
      top_d[w] = push_hot[w] ? push_level : base;
    end

    assign top_enable[w] = push_hot[w] | refill_hot_q[w] | ret_hot_q[w] | ~rst_n;

    csu_clock_gate u_gate (
      .clk         (clk),
      .enable      (top_enable[w]),
      .test_enable (scan_en),
      .gated_clk   (top_clk[w])
    );

    always_ff @(posedge top_clk[w]) begin
      entry_q <= top_d[w];
    end

    assign top_q[w] = entry_q;
  end

  // ---------------------------------------------------------------------------
  // Debug reads
  // ---------------------------------------------------------------------------

  assign debug_hot = warp_decode(debug_warp);

  always_comb begin
    debug_select = '0;
    debug_depth  = '0;
    for (int w = 0; w < WARPS; w++) begin
      debug_select = debug_select | (top_q[w] & {LEVEL_W{debug_hot[w]}});
      debug_depth  = debug_depth | (depth_q[w] & {DEPTH_W{debug_hot[w]}});
    end
  end

  assign debug_call     = (debug_depth != '0) ? debug_select.call : '0;
  assign debug_returned = (debug_depth != '0) ? debug_select.returned : '0;

endmodule

// =============================================================================
// csu_tb.sv : self-checking testbench of the CSU top
// =============================================================================

`timescale 1ns/1ps

module csu_tb;

  import csu_pkg::*;
  import csu_tb_pkg::*;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  real  period_ns = 1.25;
  logic clk       = 1'b0;
  logic reg_clk   = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The register clock starts 3.3 ns late, so its edges never meet the core
  // clock's. A run moves its phase by setting reg_clk_shift_ns, which
  // lengthens one low phase and is then cleared.
  real reg_clk_shift_ns = 0.0;

  initial begin
    #3.3;
    forever begin
      #5.0 reg_clk = ~reg_clk;
      if (!reg_clk && reg_clk_shift_ns > 0.0) begin
        #(reg_clk_shift_ns);
        reg_clk_shift_ns = 0.0;
      end
    end
  end

  // ===========================================================================
  // Design and reference model
  // ===========================================================================

  logic         rst_n       = 1'b0;
  logic         reg_rst_n   = 1'b0;
  logic         scan_en     = 1'b0;
  logic [19:0]  scan_in     = '0;

  logic         call_valid  [4];
  logic [255:0] call_data   [4];
  logic         ret_valid   [4];
  logic [4:0]   ret_warp    [4];
  logic [31:0]  ret_mask    [4];
  logic         issue_ready [4];
  logic         frame_ready [4];
  logic         fill_valid  = 1'b0;
  logic [9:0]   fill_addr   = '0;
  logic [127:0] fill_data   = '0;
  logic         reg_req     = 1'b0;
  logic         reg_write   = 1'b0;
  logic [11:0]  reg_addr    = '0;
  logic [31:0]  reg_wdata   = '0;

`define CSU_OUTPUTS(side) \
  logic         side``_call_ready  [4]; \
  logic         side``_ret_ready   [4]; \
  logic         side``_issue_valid [4]; \
  logic [4:0]   side``_issue_warp  [4]; \
  logic [31:0]  side``_issue_mask  [4]; \
  logic [5:0]   side``_issue_frame [4]; \
  logic [31:0]  side``_issue_pc    [4]; \
  logic [63:0]  side``_issue_arg   [4]; \
  logic [31:0]  side``_issue_flags [4]; \
  logic         side``_frame_valid [4]; \
  logic [255:0] side``_frame_data  [4]; \
  logic         side``_frame_last  [4]; \
  logic         side``_fill_ready; \
  logic         side``_reg_ack; \
  logic [31:0]  side``_reg_rdata; \
  logic [19:0]  side``_scan_out;

`define CSU_QUADRANT(side, n) \
    .call_valid_q``n   (call_valid[n]), \
    .call_ready_q``n   (side``_call_ready[n]), \
    .call_data_q``n    (call_data[n]), \
    .ret_valid_q``n    (ret_valid[n]), \
    .ret_ready_q``n    (side``_ret_ready[n]), \
    .ret_warp_q``n     (ret_warp[n]), \
    .ret_mask_q``n     (ret_mask[n]), \
    .issue_valid_q``n  (side``_issue_valid[n]), \
    .issue_ready_q``n  (issue_ready[n]), \
    .issue_warp_q``n   (side``_issue_warp[n]), \
    .issue_mask_q``n   (side``_issue_mask[n]), \
    .issue_frame_q``n  (side``_issue_frame[n]), \
    .issue_pc_q``n     (side``_issue_pc[n]), \
    .issue_arg_q``n    (side``_issue_arg[n]), \
    .issue_flags_q``n  (side``_issue_flags[n]), \
    .frame_valid_q``n  (side``_frame_valid[n]), \
    .frame_ready_q``n  (frame_ready[n]), \
    .frame_data_q``n   (side``_frame_data[n]), \
    .frame_last_q``n   (side``_frame_last[n]),

`define CSU_PORTS(side) \
    .clk        (clk), \
    .reg_clk    (reg_clk), \
    .rst_n      (rst_n), \
    .reg_rst_n  (reg_rst_n), \
    .scan_en    (scan_en), \
    .scan_in    (scan_in), \
    .scan_out   (side``_scan_out), \
    `CSU_QUADRANT(side, 0) \
    `CSU_QUADRANT(side, 1) \
    `CSU_QUADRANT(side, 2) \
    `CSU_QUADRANT(side, 3) \
    .fill_valid (fill_valid), \
    .fill_ready (side``_fill_ready), \
    .fill_addr  (fill_addr), \
    .fill_data  (fill_data), \
    .reg_req    (reg_req), \
    .reg_ack    (side``_reg_ack), \
    .reg_write  (reg_write), \
    .reg_addr   (reg_addr), \
    .reg_wdata  (reg_wdata), \
    .reg_rdata  (side``_reg_rdata)

  // scan_out is left out of the comparison: stitched chains drive it in a netlist
  `CSU_OUTPUTS(dut)
  `CSU_OUTPUTS(ref)

  csu_top dut (
    `CSU_PORTS(dut)
  );

  csu_model ref_model (
    `CSU_PORTS(ref)
  );

  // ===========================================================================
  // Drive registers
  // ===========================================================================

  // Agents set these at the rising edge and the falling edge applies them,
  // so no input changes at an edge of clk or of any clock derived from it.
  logic         nx_rst_n       = 1'b0;
  logic         nx_reg_rst_n   = 1'b0;
  logic         nx_call_valid  [4];
  logic [255:0] nx_call_data   [4];
  logic         nx_ret_valid   [4];
  logic [4:0]   nx_ret_warp    [4];
  logic [31:0]  nx_ret_mask    [4];
  logic         nx_issue_ready [4];
  logic         nx_frame_ready [4];
  logic         nx_fill_valid  = 1'b0;
  logic [9:0]   nx_fill_addr   = '0;
  logic [127:0] nx_fill_data   = '0;

  initial begin
    for (int q = 0; q < 4; q++) begin
      call_valid[q]     = 1'b0;
      call_data[q]      = '0;
      ret_valid[q]      = 1'b0;
      ret_warp[q]       = '0;
      ret_mask[q]       = '0;
      issue_ready[q]    = 1'b1;
      frame_ready[q]    = 1'b1;
      nx_call_valid[q]  = 1'b0;
      nx_call_data[q]   = '0;
      nx_ret_valid[q]   = 1'b0;
      nx_ret_warp[q]    = '0;
      nx_ret_mask[q]    = '0;
      nx_issue_ready[q] = 1'b1;
      nx_frame_ready[q] = 1'b1;
    end
  end

  always @(negedge clk) begin
    rst_n      = nx_rst_n;
    reg_rst_n  = nx_reg_rst_n;
    for (int q = 0; q < 4; q++) begin
      call_valid[q]  = nx_call_valid[q];
      call_data[q]   = nx_call_data[q];
      ret_valid[q]   = nx_ret_valid[q];
      ret_warp[q]    = nx_ret_warp[q];
      ret_mask[q]    = nx_ret_mask[q];
      issue_ready[q] = nx_issue_ready[q];
      frame_ready[q] = nx_frame_ready[q];
    end
    fill_valid = nx_fill_valid;
    fill_addr  = nx_fill_addr;
    fill_data  = nx_fill_data;
  end

  // ===========================================================================
  // Run state and knobs
  // ===========================================================================

  string test       = "workload";
  int    seed       = 1;
  int    cycle      = 0;
  int    cycle_limit = 60000;
  bit    failed     = 1'b0;
  event  tick;

  bit    compare_core = 1'b0;
  bit    tracking     = 1'b0;
  bit    compare_reg  = 1'b0;

  int    knob_pause_pct      = 0;
  int    knob_groups_min     = 1;
  int    knob_groups_max     = 3;
  int    knob_full_mask_pct  = 60;
  int    knob_bank           = -1;
  bit    knob_own_bank       = 1'b0;
  int    knob_lat_min        = 1;
  int    knob_lat_max        = 4;
  int    knob_nested_pct     = 0;
  int    knob_max_depth      = 8;
  int    knob_split_pct      = 0;
  int    knob_issue_stall    = 0;
  int    knob_frame_stall    = 0;
  int    knob_burst          = 1;
  int    knob_withdraw_after = 0;
  int    knob_new_calls      = -1;
  int    knob_refill_period  = 0;

  bit    call_on [4];
  bit    ret_on  [4];
  bit    draining = 1'b0;
  bit    reg_agent_on = 1'b0;

  function automatic void fail(string message);
    if (!failed)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic int rand_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom % 100) < percent;
  endfunction

  function automatic logic [31:0] random_submask(logic [31:0] mask);
    logic [31:0] sub;
    if (popcount(mask) < 2)
      return mask;
    do
      sub = mask & $urandom;
    while (sub == 0 || sub == mask);
    return sub;
  endfunction

  // ===========================================================================
  // Scoreboard state
  // ===========================================================================

  call_t        call_info   [int];
  int           call_frame  [int];
  bit           words_done  [int];
  int           next_id     = 0;

  level_t       stack       [4][WARPS][LEVELS];
  int           depth       [4][WARPS];
  logic [3:0]   lane_count  [4][WARPS][32];
  int           depth_prev  [4][WARPS];
  pending_t     pend        [4][$];
  item_t        items       [4][$];
  int           exp_frame   [4][$];
  int           frame_beat  [4];
  int           beat_count  [4];
  int           current_id  [4];
  int           last_call_id    [4];
  int           last_header_cycle [4];
  int           last_return_cycle [4];
  bit           call_busy   [4][32];
  bit           ret_busy    [4][32];
  int           epoch       [4];

  int           n_calls     [4];
  int           n_groups    [4];
  int           n_returns   [4];
  int           n_pops      [4];
  int           n_errors    [4];
  logic [4:0]   err_bits    [4];
  int           refused_min [4];
  int           refused_max [4];
  bit           refuse_quiet [4];
  int           n_fills     = 0;
  int           n_reads     = 0;
  int           core_resets = 0;
  logic [31:0]  scratch_value = '0;
  bit           scratch_known = 1'b1;

  logic [127:0] shadow_now  [1024];
  logic [127:0] shadow_old  [1024];
  bit           shadow_known     [1024];
  bit           shadow_old_known [1024];
  int           shadow_cycle     [1024];
  int           fill_requests    [$];
  bit           fill_busy = 1'b0;

  logic [7:0]   rst_history     = '0;
  logic [7:0]   reg_rst_history = '0;
  int           last_progress = 0;

  // Sampled at the edge, for the agents
  bit           call_taken  [4];
  bit           ret_taken   [4];
  bit           fill_taken  = 1'b0;

  // Held outputs for the valid/ready rules
  bit           issue_held  [4];
  logic [170:0] issue_seen  [4];
  bit           frame_held  [4];
  logic [256:0] frame_seen  [4];
  logic         prev_reg_ack   = 1'b0;
  logic [31:0]  prev_reg_rdata = '0;
  int           reg_ack_rises  = 0;

  // Read held through a register-port reset
  bit           sweep_on          = 1'b0;
  string        sweep_name        = "";
  logic [31:0]  sweep_expected    = '0;
  int           sweep_offset      = 0;
  real          sweep_phase_ns    = 0.0;
  bit           sweep_released    = 1'b0;
  bit           sweep_prev_ack    = 1'b0;
  int           sweep_before      = 0;
  int           sweep_after       = 0;
  bit           sweep_differs     = 1'b0;
  int           sweep_resets      = 0;
  int           sweep_late_acks   = 0;
  int           faulty_acks       = 0;
  int           model_differences = 0;

  // Write cut by both resets
  bit           both_on           = 1'b0;
  bit           both_power_up     = 1'b0;
  string        both_name         = "";
  bit           both_differs      = 1'b0;
  int           both_points       = 0;
  int           both_written      = 0;
  int           both_acknowledged = 0;
  int           both_mismatch     = 0;

  // Figures
  bit           time_first_issue [4];
  int           first_issue_worst  = 0;
  int           first_issue_calls  = 0;
  int           loaded_issue_worst = 0;
  bit           interval_on = 1'b0;
  int           interval_first [4];
  int           interval_last  [4];
  int           interval_count [4];
  bit           rate_on = 1'b0;
  int           ready_run  = 0;
  int           rate_cycles = 0;
  int           rate_groups = 0;

  initial begin
    for (int q = 0; q < 4; q++) begin
      call_on[q]          = 1'b0;
      ret_on[q]           = 1'b0;
      epoch[q]            = 0;
      time_first_issue[q] = 1'b0;
      interval_first[q]   = 0;
      interval_last[q]    = 0;
      interval_count[q]   = 0;
      issue_held[q]       = 1'b0;
      frame_held[q]       = 1'b0;
      issue_seen[q]       = '0;
      frame_seen[q]       = '0;
      call_taken[q]       = 1'b0;
      ret_taken[q]        = 1'b0;
      last_call_id[q]     = -1;
      last_header_cycle[q] = -1;
      last_return_cycle[q] = -1;
      for (int w = 0; w < 32; w++) begin
        call_busy[q][w] = 1'b0;
        ret_busy[q][w]  = 1'b0;
      end
    end
    for (int r = 0; r < 1024; r++) begin
      shadow_now[r]       = '0;
      shadow_old[r]       = '0;
      shadow_known[r]     = 1'b0;
      shadow_old_known[r] = 1'b0;
      shadow_cycle[r]     = 0;
    end
    clear_scoreboard();
  end

  function automatic void clear_scoreboard();
    for (int q = 0; q < 4; q++) begin
      for (int w = 0; w < WARPS; w++) begin
        depth[q][w] = 0;
        depth_prev[q][w] = 0;
        for (int lane = 0; lane < 32; lane++)
          lane_count[q][w][lane] = '0;
      end
      pend[q].delete();
      items[q].delete();
      exp_frame[q].delete();
      frame_beat[q]   = 0;
      beat_count[q]   = 0;
      current_id[q]   = -1;
      n_calls[q]      = 0;
      n_groups[q]     = 0;
      n_returns[q]    = 0;
      n_pops[q]       = 0;
      n_errors[q]     = 0;
      err_bits[q]     = '0;
      refused_min[q]  = 0;
      refused_max[q]  = 0;
      refuse_quiet[q] = 1'b0;
      issue_held[q]   = 1'b0;
      frame_held[q]   = 1'b0;
      epoch[q]++;
    end
    n_fills = 0;
    n_reads = 0;
    scratch_known = 1'b0;

    // A fill taken just before the reset may have died in the request buffer
    for (int r = 0; r < 1024; r++)
      if (shadow_known[r] && shadow_cycle[r] > cycle - 40) begin
        shadow_known[r]     = 1'b0;
        shadow_old_known[r] = 1'b0;
        fill_requests.push_back(r);
      end
  endfunction

  function automatic int depth_of(int q, int warp);
    return depth[q][warp];
  endfunction

  function automatic bit quadrant_idle(int q);
    if (pend[q].size() != 0 || items[q].size() != 0 || exp_frame[q].size() != 0)
      return 1'b0;
    if (beat_count[q] != 0 || frame_beat[q] != 0)
      return 1'b0;
    for (int w = 0; w < WARPS; w++)
      if (depth[q][w] != 0)
        return 1'b0;
    for (int w = 0; w < 32; w++)
      if (call_busy[q][w] || ret_busy[q][w])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit warp_idle(int q, int warp);
    if (depth[q][warp] != 0 || call_busy[q][warp] || ret_busy[q][warp])
      return 1'b0;
    for (int i = 0; i < items[q].size(); i++)
      if (items[q][i].warp == warp)
        return 1'b0;
    for (int i = 0; i < pend[q].size(); i++)
      if (pend[q][i].warp == warp)
        return 1'b0;
    return 1'b1;
  endfunction

  // Printed by the watchdog, to show where traffic stopped
  function automatic void report_state();
    for (int q = 0; q < 4; q++) begin
      string levels;
      levels = "";
      for (int w = 0; w < WARPS; w++)
        if (depth[q][w] != 0)
          levels = {levels, $sformatf(" w%0d:%0d", w, depth[q][w])};
      $display("quadrant %0d: %0d calls grouping, %0d lane sets running, %0d frames due, beat %0d, call_on %0d ret_on %0d, levels%s",
               q, pend[q].size(), items[q].size(), exp_frame[q].size(), beat_count[q], call_on[q], ret_on[q], levels);
      for (int i = 0; i < items[q].size(); i++)
        $display("  running: warp %0d level %0d mask 0x%08h due %0d nested %0d",
                 items[q][i].warp, items[q][i].level, items[q][i].mask, items[q][i].due, items[q][i].nested);
    end
  endfunction

  function automatic void note_error(int q, int bit_number);
    n_errors[q]++;
    err_bits[q][bit_number] = 1'b1;
  endfunction

  // ===========================================================================
  // Monitor
  // ===========================================================================

  always @(posedge reg_clk)
    reg_rst_history <= {reg_rst_history[6:0], reg_rst_n};

  always @(posedge clk) begin
    cycle++;
    rst_history = {rst_history[6:0], rst_n};
    if (cycle >= 10)
      compare_core = 1'b1;
    if (cycle >= 40)
      compare_reg = 1'b1;

    // Ahead of the model comparison, so that a wrong acknowledge is reported as such
    watch_sweep();
    if (compare_core)
      compare_outputs();
    check_protocol();

    // A netlist starts from random flops and a random bench state, so the
    // scoreboard starts clean once the power-up reset has acted.
    if (compare_core) begin
      if (!tracking) begin
        clear_scoreboard();
        tracking = 1'b1;
      end
      track();
    end

    if (cycle >= cycle_limit) begin
      report_state();
      fail($sformatf("watchdog: run passed its limit of %0d cycles", cycle_limit));
    end
    if (cycle - last_progress > 4000) begin
      report_state();
      fail("watchdog: no transfer on any port for 4000 cycles");
    end
    ->tick;
  end

  // ---------------------------------------------------------------------------
  // Comparison with the reference model
  // ---------------------------------------------------------------------------

  function automatic void mismatch(string port, int q, logic [255:0] expected, logic [255:0] seen);
    string name;
    name = (q < 0) ? port : $sformatf("%s_q%0d", port, q);
    fail($sformatf("port %s mismatch: expected 0x%0h, seen 0x%0h", name, expected, seen));
  endfunction

  function automatic void compare_outputs();
    for (int q = 0; q < 4; q++) begin
      if (dut_call_ready[q] !== ref_call_ready[q])
        mismatch("call_ready", q, 256'(ref_call_ready[q]), 256'(dut_call_ready[q]));
      if (dut_ret_ready[q] !== ref_ret_ready[q])
        mismatch("ret_ready", q, 256'(ref_ret_ready[q]), 256'(dut_ret_ready[q]));
      if (dut_issue_valid[q] !== ref_issue_valid[q])
        mismatch("issue_valid", q, 256'(ref_issue_valid[q]), 256'(dut_issue_valid[q]));
      if (dut_frame_valid[q] !== ref_frame_valid[q])
        mismatch("frame_valid", q, 256'(ref_frame_valid[q]), 256'(dut_frame_valid[q]));

      if (ref_issue_valid[q] === 1'b1) begin
        if (dut_issue_warp[q] !== ref_issue_warp[q])
          mismatch("issue_warp", q, 256'(ref_issue_warp[q]), 256'(dut_issue_warp[q]));
        if (dut_issue_mask[q] !== ref_issue_mask[q])
          mismatch("issue_mask", q, 256'(ref_issue_mask[q]), 256'(dut_issue_mask[q]));
        if (dut_issue_frame[q] !== ref_issue_frame[q])
          mismatch("issue_frame", q, 256'(ref_issue_frame[q]), 256'(dut_issue_frame[q]));
        if (dut_issue_pc[q] !== ref_issue_pc[q])
          mismatch("issue_pc", q, 256'(ref_issue_pc[q]), 256'(dut_issue_pc[q]));
        if (dut_issue_arg[q] !== ref_issue_arg[q])
          mismatch("issue_arg", q, 256'(ref_issue_arg[q]), 256'(dut_issue_arg[q]));
        if (dut_issue_flags[q] !== ref_issue_flags[q])
          mismatch("issue_flags", q, 256'(ref_issue_flags[q]), 256'(dut_issue_flags[q]));
      end

      if (ref_frame_valid[q] === 1'b1) begin
        if (dut_frame_data[q] !== ref_frame_data[q])
          mismatch("frame_data", q, ref_frame_data[q], dut_frame_data[q]);
        if (dut_frame_last[q] !== ref_frame_last[q])
          mismatch("frame_last", q, 256'(ref_frame_last[q]), 256'(dut_frame_last[q]));
      end
    end

    if (dut_fill_ready !== ref_fill_ready)
      mismatch("fill_ready", -1, 256'(ref_fill_ready), 256'(dut_fill_ready));

    if (compare_reg) begin
      if (dut_reg_ack !== ref_reg_ack)
        reg_mismatch("reg_ack", 32'(ref_reg_ack), 32'(dut_reg_ack));
      if (ref_reg_ack === 1'b1 && dut_reg_rdata !== ref_reg_rdata)
        reg_mismatch("reg_rdata", ref_reg_rdata, dut_reg_rdata);
    end
  endfunction

  // During a reset sweep the run goes on and counts the resets after which
  // the port differs from the model, so that one run shows every failing point
  function automatic void reg_mismatch(string port, logic [31:0] expected, logic [31:0] seen);
    if (!sweep_on && !both_on) begin
      mismatch(port, -1, 256'(expected), 256'(seen));
      return;
    end
    if (both_on) begin
      if (!both_differs && both_mismatch < 10)
        $display("cycle %0d: port %s differs from the model (expected 0x%0h, seen 0x%0h), %s",
                 cycle, port, expected, seen, both_name);
      both_differs = 1'b1;
      return;
    end
    if (!sweep_differs && model_differences < 10)
      $display("cycle %0d: port %s differs from the model (expected 0x%0h, seen 0x%0h), %s held through a reset %0d cycles in, reg_clk phase %.3f ns",
               cycle, port, expected, seen, sweep_name, sweep_offset, sweep_phase_ns);
    sweep_differs = 1'b1;
  endfunction

  // Acknowledges of the held read
  function automatic void watch_sweep();
    bit    rose;
    string moment;
    if (!sweep_on || !compare_reg)
      return;
    rose = dut_reg_ack === 1'b1 && !sweep_prev_ack;
    sweep_prev_ack = dut_reg_ack === 1'b1;
    if (!rose)
      return;

    if (sweep_released) begin
      sweep_after++;
    end else begin
      sweep_before++;
      if (!reg_rst_n)
        sweep_late_acks++;
    end
    if (dut_reg_rdata !== sweep_expected) begin
      faulty_acks++;
      if (sweep_released)
        moment = "after the reset";
      else if (reg_rst_n)
        moment = "before the reset";
      else
        moment = "reset pin low";
      if (faulty_acks <= 10)
        $display("cycle %0d: faulty acknowledge, %s read 0x%08h, expected 0x%08h (%s, reset %0d cycles in, reg_clk phase %.3f ns)",
                 cycle, sweep_name, dut_reg_rdata, sweep_expected, moment, sweep_offset, sweep_phase_ns);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Protocol rules
  // ---------------------------------------------------------------------------

  function automatic void check_protocol();
    bit in_reset;
    bit disturbed;
    bit reg_in_reset;
    bit reg_disturbed;

    // Pin low for four edges before the last one: every port behind it is in reset
    in_reset      = (rst_history[5:2] == 4'b0000);
    disturbed     = (rst_history != 8'hFF);
    reg_in_reset  = (reg_rst_history[3:1] == 3'b000);
    reg_disturbed = (reg_rst_history[4:0] != 5'h1F);

    if (!compare_core)
      return;

    for (int q = 0; q < 4; q++) begin
      if (in_reset && (dut_call_ready[q] || dut_ret_ready[q] || dut_issue_valid[q] || dut_frame_valid[q]))
        fail($sformatf("quadrant %0d shows a ready or valid output during the core reset", q));

      if (!disturbed && issue_held[q])
        if (dut_issue_valid[q] !== 1'b1 ||
            {dut_issue_warp[q], dut_issue_mask[q], dut_issue_frame[q], dut_issue_pc[q],
             dut_issue_arg[q], dut_issue_flags[q]} !== issue_seen[q])
          fail($sformatf("issue_q%0d dropped or changed a group before issue_ready", q));
      issue_held[q] = dut_issue_valid[q] && !issue_ready[q];
      issue_seen[q] = {dut_issue_warp[q], dut_issue_mask[q], dut_issue_frame[q], dut_issue_pc[q],
                       dut_issue_arg[q], dut_issue_flags[q]};

      if (!disturbed && frame_held[q])
        if (dut_frame_valid[q] !== 1'b1 || {dut_frame_last[q], dut_frame_data[q]} !== frame_seen[q])
          fail($sformatf("frame_q%0d dropped or changed a beat before frame_ready", q));
      frame_held[q] = dut_frame_valid[q] && !frame_ready[q];
      frame_seen[q] = {dut_frame_last[q], dut_frame_data[q]};
    end

    if (in_reset && dut_fill_ready)
      fail("fill_ready is high during the core reset");

    if (!compare_reg)
      return;
    if (reg_in_reset && dut_reg_ack)
      fail("reg_ack is high during the register-port reset");
    if (!prev_reg_ack && dut_reg_ack) begin
      if (!reg_req && !reg_disturbed)
        fail("reg_ack rose without a request");
      reg_ack_rises++;
      last_progress = cycle;
    end
    if (prev_reg_ack && !dut_reg_ack && reg_req && !reg_disturbed)
      fail("reg_ack fell while reg_req was still high");
    if (prev_reg_ack && dut_reg_ack && dut_reg_rdata !== prev_reg_rdata)
      fail("reg_rdata changed while reg_ack was high");
    prev_reg_ack   = dut_reg_ack;
    prev_reg_rdata = dut_reg_rdata;
  endfunction

  // ---------------------------------------------------------------------------
  // Scoreboard update, in the order the slice applies a cycle's transfers
  // ---------------------------------------------------------------------------

  function automatic void track();
    int snapshot [WARPS];

    // Any low sample resets the slices, from the fourth edge on. Clear the
    // scoreboard at the fifth, when no port can have taken a transfer since.
    if (rst_history[6:5] == 2'b10) begin
      clear_scoreboard();
      core_resets++;
    end

    for (int q = 0; q < 4; q++) begin
      call_taken[q] = call_valid[q] && dut_call_ready[q];
      ret_taken[q]  = ret_valid[q] && dut_ret_ready[q];
      for (int w = 0; w < WARPS; w++)
        snapshot[w] = depth[q][w];

      // Refused headers: refuse_q holds the depth as it stood two transfers back
      if (call_valid[q] && beat_count[q] == 0 && call_data[q][4:0] < WARPS)
        if (depth_prev[q][call_data[q][4:0]] == LEVELS) begin
          if (dut_call_ready[q])
            fail($sformatf("call_ready_q%0d is high for warp %0d, which holds 8 levels", q, call_data[q][4:0]));
          refused_max[q]++;
          if (refuse_quiet[q])
            refused_min[q]++;
        end

      if (ret_taken[q]) begin
        process_return(q, ret_warp[q], ret_mask[q]);
        last_return_cycle[q] = cycle;
        last_progress = cycle;
      end
      if (call_taken[q]) begin
        process_beat(q, call_data[q]);
        last_progress = cycle;
      end
      if (dut_issue_valid[q])
        note_issue_valid(q);
      if (dut_issue_valid[q] && issue_ready[q]) begin
        process_issue(q);
        last_progress = cycle;
      end
      if (dut_frame_valid[q] && frame_ready[q]) begin
        process_frame(q);
        last_progress = cycle;
      end

      for (int w = 0; w < WARPS; w++)
        depth_prev[q][w] = snapshot[w];
    end

    fill_taken = fill_valid && dut_fill_ready;
    if (fill_taken) begin
      process_fill(fill_addr, fill_data);
      last_progress = cycle;
    end

    if (rate_on)
      measure_group_rate();
  endfunction

  function automatic void process_return(int q, logic [4:0] warp, logic [31:0] mask);
    level_t top;
    int     level;
    n_returns[q]++;
    if (warp >= WARPS) begin
      note_error(q, ERR_RET_WARP);
      return;
    end
    level = depth[q][warp];
    if (level == 0) begin
      note_error(q, ERR_RET_EMPTY);
      return;
    end
    for (int lane = 0; lane < 32; lane++)
      if (mask[lane] && int'(lane_count[q][warp][lane]) < level) begin
        note_error(q, ERR_RET_LANE);
        return;
      end

    top = stack[q][warp][level-1];
    top.returned |= mask;
    if ((top.call_mask & ~top.returned) != 0) begin
      stack[q][warp][level-1] = top;
      return;
    end

    depth[q][warp]--;
    for (int lane = 0; lane < 32; lane++)
      if (top.call_mask[lane])
        lane_count[q][warp][lane]--;
    n_pops[q]++;
    exp_frame[q].push_back(top.id);

    // The callee's lanes resume in the caller's level
    if (level > 1)
      add_item(q, warp, level - 1, top.call_mask);
  endfunction

  function automatic void process_beat(int q, logic [255:0] data);
    call_t    call;
    level_t   level;
    pending_t entry;
    int       id;
    int       beat;

    beat = beat_count[q];
    beat_count[q] = (beat == 6) ? 0 : beat + 1;

    if (beat == 0) begin
      current_id[q] = -1;
      if (data[4:0] >= WARPS || data[63:32] == 0) begin
        note_error(q, ERR_BAD_CALL);
        return;
      end
      if (depth[q][data[4:0]] >= LEVELS) begin
        fail($sformatf("quadrant %0d took a header for warp %0d, which holds 8 levels", q, data[4:0]));
        return;
      end

      id   = next_id++;
      call = '0;
      call.warp = data[4:0];
      call.mask = data[63:32];
      call.pc   = data[95:64];
      call_info[id]  = call;
      call_frame[id] = -1;
      words_done[id] = 1'b0;
      current_id[q]  = id;
      last_call_id[q] = id;
      last_header_cycle[q] = cycle;
      n_calls[q]++;

      level.id        = id;
      level.call_mask = call.mask;
      level.returned  = '0;
      stack[q][call.warp][depth[q][call.warp]] = level;
      depth[q][call.warp]++;
      for (int lane = 0; lane < 32; lane++)
        if (call.mask[lane])
          lane_count[q][call.warp][lane]++;

      entry.id           = id;
      entry.warp         = call.warp;
      entry.level        = depth[q][call.warp];
      entry.remaining    = call.mask;
      entry.groups       = 0;
      entry.header_cycle = cycle;
      entry.index_cycle  = -1;
      entry.first_valid  = -1;
      entry.timed        = time_first_issue[q] && pend[q].size() == 0;
      pend[q].push_back(entry);

      if (interval_on) begin
        if (interval_count[q] == 0)
          interval_first[q] = cycle;
        interval_last[q] = cycle;
        interval_count[q]++;
      end
      return;
    end

    id = current_id[q];
    if (id < 0)
      return;
    call = call_info[id];
    if (beat == 1)
      call.index[255:0] = data;
    else if (beat == 2)
      call.index[511:256] = data;
    else
      call.word[256*(beat-3) +: 256] = data;
    call_info[id] = call;

    if (beat == 2)
      for (int i = 0; i < pend[q].size(); i++)
        if (pend[q][i].id == id) begin
          entry = pend[q][i];
          entry.index_cycle = cycle;
          pend[q][i] = entry;
        end
    if (beat == 6)
      words_done[id] = 1'b1;
  endfunction

  function automatic void note_issue_valid(int q);
    pending_t head;
    if (pend[q].size() == 0)
      return;
    head = pend[q][0];
    if (head.groups != 0 || head.first_valid >= 0)
      return;
    head.first_valid = cycle;
    pend[q][0] = head;
    if (head.timed) begin
      first_issue_calls++;
      if (cycle - head.header_cycle > first_issue_worst)
        first_issue_worst = cycle - head.header_cycle;
    end else if (cycle - head.header_cycle > loaded_issue_worst) begin
      loaded_issue_worst = cycle - head.header_cycle;
    end
  endfunction

  function automatic void process_issue(int q);
    pending_t     head;
    call_t        call;
    logic [31:0]  expected_mask;
    logic [15:0]  index;
    logic [127:0] seen;
    int           frame;
    int           record;

    if (pend[q].size() == 0)
      fail($sformatf("issue_q%0d transferred a group with no call waiting", q));
    head = pend[q][0];
    call = call_info[head.id];

    if (head.index_cycle < 0)
      fail($sformatf("issue_q%0d issued call %0d before its index beats", q, head.id));
    if (dut_issue_warp[q] != head.warp)
      fail($sformatf("issue_warp_q%0d is %0d, call %0d belongs to warp %0d",
                     q, dut_issue_warp[q], head.id, head.warp));

    index = lane_index(call, lowest_lane(head.remaining));
    expected_mask = '0;
    for (int lane = 0; lane < 32; lane++)
      if (head.remaining[lane] && lane_index(call, lane) == index)
        expected_mask[lane] = 1'b1;
    if (dut_issue_mask[q] != expected_mask)
      fail($sformatf("issue_mask_q%0d is 0x%08h, the group of index 0x%04h in call %0d is 0x%08h",
                     q, dut_issue_mask[q], index, head.id, expected_mask));

    frame = int'(dut_issue_frame[q]);
    if (head.groups == 0) begin
      for (int w = 0; w < WARPS; w++)
        for (int i = 0; i < depth[q][w]; i++)
          if (stack[q][w][i].id != head.id && call_frame[stack[q][w][i].id] == frame)
            fail($sformatf("issue_frame_q%0d gives frame %0d to call %0d while call %0d holds it",
                           q, frame, head.id, stack[q][w][i].id));
      for (int i = 0; i < exp_frame[q].size(); i++)
        if ((i > 0 || frame_beat[q] <= 1) && call_frame[exp_frame[q][i]] == frame)
          fail($sformatf("issue_frame_q%0d gives frame %0d to call %0d before it was streamed back",
                         q, frame, head.id));
      call_frame[head.id] = frame;
    end else if (frame != call_frame[head.id]) begin
      fail($sformatf("issue_frame_q%0d is %0d, call %0d holds frame %0d", q, frame, head.id,
                     call_frame[head.id]));
    end

    seen = {dut_issue_flags[q], dut_issue_arg[q], dut_issue_pc[q]};
    record = int'(index[9:0]);
    if (index[15:10] != 0) begin
      note_error(q, ERR_BAD_INDEX);
      if (seen != '0)
        fail($sformatf("issue_q%0d: index 0x%04h is out of range and must issue a zero record", q, index));
    end else if (shadow_known[record]) begin
      if (head.index_cycle > shadow_cycle[record] + 24) begin
        if (seen != shadow_now[record])
          fail($sformatf("issue_q%0d: record %0d is 0x%032h, fill loaded 0x%032h",
                         q, record, seen, shadow_now[record]));
      end else if (seen != shadow_now[record] && !(shadow_old_known[record] && seen == shadow_old[record])) begin
        fail($sformatf("issue_q%0d: record %0d is 0x%032h, neither its old nor its new fill", q, record, seen));
      end
    end

    head.remaining &= ~expected_mask;
    head.groups++;
    n_groups[q]++;
    n_reads++;
    if (head.remaining == 0)
      void'(pend[q].pop_front());
    else
      pend[q][0] = head;

    add_item(q, head.warp, head.level, expected_mask);
  endfunction

  function automatic void add_item(int q, logic [4:0] warp, int level, logic [31:0] mask);
    item_t item;
    item.warp   = warp;
    item.level  = level;
    item.mask   = mask;
    item.due    = cycle + rand_range(knob_lat_min, knob_lat_max);
    item.nested = chance(knob_nested_pct);
    items[q].push_back(item);
  endfunction

  function automatic void process_frame(int q);
    logic [255:0] expected;
    call_t        call;
    int           id;
    int           beat;

    if (exp_frame[q].size() == 0)
      fail($sformatf("frame_q%0d streamed a beat with no level popped", q));
    id   = exp_frame[q][0];
    call = call_info[id];
    beat = frame_beat[q];

    if (!words_done[id])
      fail($sformatf("frame_q%0d streamed call %0d before its frame beats were sent", q, id));
    expected = (beat == 0) ? header_beat(call.warp, call.mask, call.pc) : call.word[256*(beat-1) +: 256];
    if (dut_frame_data[q] != expected)
      fail($sformatf("frame_data_q%0d beat %0d of call %0d is 0x%064h, expected 0x%064h",
                     q, beat, id, dut_frame_data[q], expected));
    if (dut_frame_last[q] != (beat == 4))
      fail($sformatf("frame_last_q%0d is %0d on beat %0d", q, dut_frame_last[q], beat));

    if (beat == 4) begin
      void'(exp_frame[q].pop_front());
      frame_beat[q] = 0;
    end else begin
      frame_beat[q] = beat + 1;
    end
  endfunction

  function automatic void process_fill(logic [9:0] record, logic [127:0] data);
    shadow_old[record]       = shadow_now[record];
    shadow_old_known[record] = shadow_known[record];
    shadow_now[record]       = data;
    shadow_known[record]     = 1'b1;
    shadow_cycle[record]     = cycle;
    n_fills++;
  endfunction

  // Steady issue rate: once issue_ready has been high for eight cycles and the
  // slice holds eight groups whose index beats are long in, every cycle must issue.
  function automatic void measure_group_rate();
    int waiting;
    waiting = 0;
    for (int i = 0; i < pend[0].size(); i++)
      if (pend[0][i].index_cycle >= 0 && pend[0][i].index_cycle <= cycle - 12)
        waiting += popcount(pend[0][i].remaining);
    if (issue_ready[0] && ready_run >= 8 && waiting >= 8) begin
      rate_cycles++;
      if (dut_issue_valid[0])
        rate_groups++;
      else
        fail("issue_q0 left a steady cycle empty while groups were waiting");
    end
    ready_run = issue_ready[0] ? ready_run + 1 : 0;
  endfunction

  // ===========================================================================
  // Channel drivers
  // ===========================================================================

  function automatic bit in_core_reset();
    return !rst_n || !nx_rst_n || rst_history != 8'hFF;
  endfunction

  function automatic call_t build_call(logic [4:0] warp, logic [31:0] mask, int groups, int bank);
    call_t       call;
    logic [15:0] index [32];
    int          active;
    bit          fresh;

    call      = '0;
    call.warp = warp;
    call.mask = mask;
    call.pc   = $urandom;
    if (groups < 1)
      groups = 1;
    if (groups > 32)
      groups = 32;

    for (int g = 0; g < groups; g++)
      do begin
        index[g] = 16'($urandom % 1024);
        if (bank >= 0)
          index[g][1:0] = 2'(bank);
        fresh = 1'b1;
        for (int h = 0; h < g; h++)
          if (index[h] == index[g])
            fresh = 1'b0;
      end while (!fresh);

    active = 0;
    for (int lane = 0; lane < 32; lane++) begin
      if (mask[lane]) begin
        call.index[16*lane +: 16] = (active < groups) ? index[active] : index[$urandom % groups];
        active++;
      end else begin
        // Inactive lanes carry junk, out-of-range bits included
        call.index[16*lane +: 16] = 16'($urandom);
      end
      call.word[32*lane +: 32] = $urandom;
    end
    return call;
  endfunction

  task automatic send_call(int q, call_t call, int first_beat, int last_beat, int pause_pct,
                           int withdraw_after, output bit taken);
    int start_epoch;
    int waited;
    start_epoch = epoch[q];
    taken = 1'b0;

    if (first_beat == 0) begin
      nx_call_valid[q] = 1'b1;
      nx_call_data[q]  = call_beat(call, 0);
      waited = 0;
      forever begin
        @(tick);
        if (epoch[q] != start_epoch) begin
          nx_call_valid[q] = 1'b0;
          return;
        end
        if (call_taken[q])
          break;
        waited++;
        if (withdraw_after > 0 && waited >= withdraw_after) begin
          nx_call_valid[q] = 1'b0;
          return;
        end
      end
      first_beat = 1;
    end

    for (int beat = first_beat; beat <= last_beat; beat++) begin
      if (chance(pause_pct)) begin
        nx_call_valid[q] = 1'b0;
        repeat (rand_range(1, 3)) @(tick);
      end
      nx_call_valid[q] = 1'b1;
      nx_call_data[q]  = call_beat(call, beat);
      do begin
        @(tick);
        if (epoch[q] != start_epoch) begin
          nx_call_valid[q] = 1'b0;
          return;
        end
      end while (!call_taken[q]);
    end
    nx_call_valid[q] = 1'b0;
    taken = 1'b1;
  endtask

  task automatic send_return(int q, logic [4:0] warp, logic [31:0] mask, output bit taken);
    int start_epoch;
    start_epoch = epoch[q];
    taken = 1'b0;
    nx_ret_valid[q] = 1'b1;
    nx_ret_warp[q]  = warp;
    nx_ret_mask[q]  = mask;
    forever begin
      @(tick);
      if (epoch[q] != start_epoch) begin
        nx_ret_valid[q] = 1'b0;
        return;
      end
      if (ret_taken[q])
        break;
    end
    nx_ret_valid[q] = 1'b0;
    taken = 1'b1;
  endtask

  task automatic fill_record(int record, logic [127:0] data);
    nx_fill_valid = 1'b1;
    nx_fill_addr  = 10'(record);
    nx_fill_data  = data;
    do
      @(tick);
    while (!fill_taken);
    nx_fill_valid = 1'b0;
  endtask

  function automatic logic [127:0] random_record();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // ===========================================================================
  // Scheduler agents
  // ===========================================================================

  function automatic bit nested_allowed(int q);
    return call_on[q] && !draining && knob_nested_pct > 0;
  endfunction

  function automatic int bank_of(int q);
    return knob_own_bank ? q : knob_bank;
  endfunction

  // Choose the next call: a nested call from lanes that are running, else a
  // new call for a warp with nothing outstanding.
  function automatic bit pick_call(int q, output call_t call, output item_t claimed, output bit from_item);
    int    count;
    int    start;
    item_t item;
    item_t rest;
    logic [31:0] mask;

    from_item = 1'b0;
    count = items[q].size();
    start = (count > 0) ? int'($urandom % count) : 0;
    for (int n = 0; n < count; n++) begin
      int i;
      i = (start + n) % count;
      item = items[q][i];
      if (!item.nested || item.due > cycle || item.level != depth_of(q, item.warp))
        continue;
      if (depth_of(q, item.warp) >= knob_max_depth || call_busy[q][item.warp] || ret_busy[q][item.warp])
        continue;
      items[q].delete(i);
      mask = chance(50) ? item.mask : random_submask(item.mask);
      if (mask != item.mask) begin
        rest = item;
        rest.mask = item.mask & ~mask;
        rest.nested = 1'b0;
        items[q].push_back(rest);
      end
      claimed = item;
      claimed.mask = mask;
      from_item = 1'b1;
      call = build_call(item.warp, mask, rand_range(knob_groups_min, knob_groups_max), bank_of(q));
      return 1'b1;
    end

    if (knob_new_calls == 0)
      return 1'b0;
    start = int'($urandom % WARPS);
    for (int n = 0; n < WARPS; n++) begin
      int w;
      w = (start + n) % WARPS;
      if (!warp_idle(q, w))
        continue;
      mask = chance(knob_full_mask_pct) ? 32'hFFFF_FFFF : 32'($urandom);
      if (mask == 0)
        mask = 32'h1;
      call = build_call(5'(w), mask, rand_range(knob_groups_min, knob_groups_max), bank_of(q));
      if (knob_new_calls > 0)
        knob_new_calls--;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic call_agent(int q);
    call_t call;
    item_t item;
    bit    from_item;
    bit    taken;
    int    start_epoch;
    forever begin
      @(tick);
      while (call_on[q] && !draining && !in_core_reset() && !failed) begin
        if (!pick_call(q, call, item, from_item))
          break;
        start_epoch = epoch[q];
        call_busy[q][call.warp] = 1'b1;
        send_call(q, call, 0, 6, knob_pause_pct, knob_withdraw_after, taken);
        call_busy[q][call.warp] = 1'b0;
        if (!taken && from_item && epoch[q] == start_epoch) begin
          item.due = cycle;
          items[q].push_back(item);
        end
      end
    end
  endtask

  function automatic bit pick_return(int q, output logic [4:0] warp, output logic [31:0] mask);
    int    count;
    int    start;
    item_t item;
    item_t rest;
    count = items[q].size();
    if (count == 0)
      return 1'b0;
    start = int'($urandom % count);
    for (int n = 0; n < count; n++) begin
      int i;
      i = (start + n) % count;
      item = items[q][i];
      if (item.due > cycle || item.level != depth_of(q, item.warp))
        continue;
      if (item.nested && nested_allowed(q) && depth_of(q, item.warp) < knob_max_depth)
        continue;
      if (call_busy[q][item.warp] || ret_busy[q][item.warp])
        continue;
      items[q].delete(i);
      warp = item.warp;
      mask = item.mask;
      if (chance(knob_split_pct) && popcount(mask) > 1) begin
        mask = random_submask(item.mask);
        rest = item;
        rest.mask = item.mask & ~mask;
        rest.due = cycle + rand_range(0, 3);
        rest.nested = 1'b0;
        items[q].push_back(rest);
      end
      return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic return_agent(int q);
    logic [4:0]  warp;
    logic [31:0] mask;
    bit          taken;
    forever begin
      @(tick);
      while (ret_on[q] && !in_core_reset() && !failed) begin
        if (!pick_return(q, warp, mask))
          break;
        ret_busy[q][warp] = 1'b1;
        send_return(q, warp, mask, taken);
        ret_busy[q][warp] = 1'b0;
      end
    end
  endtask

  task automatic ready_agent(int q);
    int issue_hold;
    int frame_hold;
    issue_hold = 0;
    frame_hold = 0;
    forever begin
      @(tick);
      if (--issue_hold <= 0) begin
        nx_issue_ready[q] = !chance(knob_issue_stall);
        issue_hold = rand_range(1, knob_burst);
      end
      if (--frame_hold <= 0) begin
        nx_frame_ready[q] = !chance(knob_frame_stall);
        frame_hold = rand_range(1, knob_burst);
      end
    end
  endtask

  task automatic fill_agent();
    int record;
    forever begin
      @(tick);
      if (knob_refill_period > 0 && !draining && cycle % knob_refill_period == 0) begin
        record = int'($urandom % 1024);
        if (shadow_known[record] && shadow_cycle[record] < cycle - 2000)
          fill_requests.push_back(record);
      end
      while (fill_requests.size() != 0 && !failed) begin
        fill_busy = 1'b1;
        fill_record(fill_requests.pop_front(), random_record());
      end
      fill_busy = 1'b0;
    end
  endtask

  // ===========================================================================
  // Register master
  // ===========================================================================

  bit          reg_busy      = 1'b0;

  // Four-phase access on reg_clk. It gives up, with done low, when the
  // register-port reset is asserted under it.
  task automatic reg_access(bit write, logic [11:0] address, logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done, input bit patient = 1'b0);
    int waited;
    int rises;
    int resets;
    done  = 1'b0;
    rdata = '0;
    while (reg_busy)
      @(posedge reg_clk);
    reg_busy = 1'b1;

    // A new request waits for the previous acknowledge to fall
    do
      @(posedge reg_clk);
    while (dut_reg_ack);
    @(negedge reg_clk);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = write ? wdata : '0;
    rises     = reg_ack_rises;
    resets    = core_resets;
    waited    = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n && !patient) begin
        @(negedge reg_clk);
        reg_req = 1'b0;
        reg_busy = 1'b0;
        if (write && address == 12'h004)
          scratch_known = 1'b0;
        return;
      end
      if (dut_reg_ack)
        break;
      if (reg_rst_n)
        waited++;
      if (waited > 400)
        fail($sformatf("register access to 0x%03h got no acknowledge in 400 register clocks", address));
    end
    rdata = dut_reg_rdata;

    @(negedge reg_clk);
    reg_req = 1'b0;
    waited  = 0;
    forever begin
      @(posedge reg_clk);
      if (!dut_reg_ack || !reg_rst_n)
        break;
      if (++waited > 400)
        fail($sformatf("reg_ack stayed high after the access to 0x%03h", address));
    end
    if (reg_ack_rises - rises != 1)
      fail($sformatf("access to 0x%03h saw %0d acknowledges", address, reg_ack_rises - rises));

    if (write && address == 12'h004) begin
      scratch_value = wdata;
      scratch_known = (core_resets == resets);
    end
    reg_busy = 1'b0;
    done = 1'b1;
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] rdata);
    bit done;
    reg_access(1'b0, address, '0, rdata, done);
    if (!done)
      fail($sformatf("read of 0x%03h was cut short", address));
  endtask

  task automatic reg_write_word(logic [11:0] address, logic [31:0] wdata);
    logic [31:0] unused;
    bit          done;
    reg_access(1'b1, address, wdata, unused, done);
    if (!done)
      fail($sformatf("write of 0x%03h was cut short", address));
  endtask

  task automatic expect_reg(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] seen;
    reg_read(address, seen);
    if (seen !== expected)
      fail($sformatf("register %s (0x%03h) is 0x%0h, expected 0x%0h", name, address, seen, expected));
  endtask

  // Values that hold whatever the traffic does
  function automatic void check_known_read(logic [11:0] address, logic [31:0] seen);
    if (address == 12'h000 && seen != CSU_ID)
      fail($sformatf("ID reads 0x%08h", seen));
    if (address == 12'h010 && seen != 32'(WARPS))
      fail($sformatf("CONFIG reads %0d", seen));
    if (address == 12'h004 && scratch_known && seen != scratch_value)
      fail($sformatf("SCRATCH reads 0x%08h, last written 0x%08h", seen, scratch_value));
    if (address[11:8] >= 4'h5 && seen != 0)
      fail($sformatf("unmapped address 0x%03h reads 0x%08h", address, seen));
    if (address[11:8] inside {[4'h1:4'h4]} && address[7:0] >= 8'h30 && seen != 0)
      fail($sformatf("unused slice address 0x%03h reads 0x%08h", address, seen));
  endfunction

  task automatic reg_agent();
    logic [11:0] address;
    logic [31:0] data;
    bit          done;
    int          resets;
    forever begin
      @(posedge reg_clk);
      if (!reg_agent_on || !reg_rst_n || failed)
        continue;
      case ($urandom % 6)
        0: address = 12'h000;
        1: address = 12'h004;
        2: address = {4'(1 + $urandom % 4), 8'($urandom % 12) << 2};
        3: address = {4'($urandom % 16), 8'($urandom) & 8'hFC};
        4: address = 12'h00C;
        default: address = 12'h010;
      endcase
      if (chance(25)) begin
        address = chance(50) ? 12'h004 : {4'(1 + $urandom % 4), 8'h20};
        reg_access(1'b1, address, $urandom, data, done);
      end else begin
        resets = core_resets;
        reg_access(1'b0, address, '0, data, done);
        if (done && resets == core_resets)
          check_known_read(address, data);
      end
    end
  endtask

  // ===========================================================================
  // Directed helpers
  // ===========================================================================

  task automatic wait_ticks(int count);
    repeat (count) @(tick);
  endtask

  task automatic wait_idle(int q, int limit);
    int waited;
    waited = 0;
    while (!quadrant_idle(q)) begin
      @(tick);
      if (++waited > limit)
        fail($sformatf("quadrant %0d did not drain within %0d cycles", q, limit));
    end
  endtask

  task automatic wait_all_idle(int limit);
    int waited;
    waited = 0;
    while (!(quadrant_idle(0) && quadrant_idle(1) && quadrant_idle(2) && quadrant_idle(3)) ||
           fill_busy || fill_requests.size() != 0) begin
      @(tick);
      if (++waited > limit)
        fail($sformatf("traffic did not drain within %0d cycles", limit));
    end
  endtask

  task automatic wait_issued(int q, int id);
    bit found;
    int waited;
    waited = 0;
    do begin
      @(tick);
      found = 1'b0;
      for (int i = 0; i < pend[q].size(); i++)
        if (pend[q][i].id == id)
          found = 1'b1;
      if (++waited > 2000)
        fail($sformatf("call %0d on quadrant %0d never finished issuing", id, q));
    end while (found);
  endtask

  // Take a warp's running lanes away from the return agent
  function automatic logic [31:0] claim(int q, int warp);
    logic [31:0] mask;
    mask = '0;
    for (int i = items[q].size() - 1; i >= 0; i--)
      if (items[q][i].warp == warp) begin
        mask |= items[q][i].mask;
        items[q].delete(i);
      end
    return mask;
  endfunction

  task automatic call_now(int q, int warp, logic [31:0] mask, int groups, output int id);
    call_t call;
    bit    taken;
    call = build_call(5'(warp), mask, groups, -1);
    send_call(q, call, 0, 6, 0, 0, taken);
    if (!taken)
      fail($sformatf("call of warp %0d on quadrant %0d was not taken", warp, q));
    id = last_call_id[q];
  endtask

  task automatic return_now(int q, int warp, logic [31:0] mask);
    bit taken;
    send_return(q, 5'(warp), mask, taken);
    if (!taken)
      fail($sformatf("return of warp %0d on quadrant %0d was not taken", warp, q));
  endtask

  // Push one call per mask, each from the lanes of the level below, and let every group issue
  task automatic build_levels(int q, int warp, logic [31:0] masks [$]);
    int id;
    foreach (masks[i]) begin
      call_now(q, warp, masks[i], 1, id);
      wait_issued(q, id);
    end
    void'(claim(q, warp));
  endtask

  // Return a warp's levels from the top down, one return per cycle
  task automatic unwind(int q, int warp);
    while (depth_of(q, warp) > 0) begin
      level_t top;
      void'(claim(q, warp));
      top = stack[q][warp][depth_of(q, warp) - 1];
      return_now(q, warp, top.call_mask & ~top.returned);
    end
    void'(claim(q, warp));
  endtask

  // ===========================================================================
  // Register checks at the end of a run
  // ===========================================================================

  task automatic final_checks();
    logic [11:0] base;
    logic [31:0] seen;

    draining = 1'b1;
    for (int q = 0; q < 4; q++)
      ret_on[q] = 1'b1;
    knob_issue_stall = 0;
    knob_frame_stall = 0;
    wait_all_idle(20000);
    reg_agent_on = 1'b0;
    while (reg_busy)
      @(tick);
    wait_ticks(40);

    for (int q = 0; q < 4; q++) begin
      base = 12'((q + 1) << 8);
      expect_reg(base | 12'h000, n_calls[q],   $sformatf("CALLS of slice %0d", q));
      expect_reg(base | 12'h004, n_groups[q],  $sformatf("GROUPS of slice %0d", q));
      expect_reg(base | 12'h008, n_returns[q], $sformatf("RETURNS of slice %0d", q));
      expect_reg(base | 12'h00C, n_pops[q],    $sformatf("POPS of slice %0d", q));
      reg_read(base | 12'h010, seen);
      if (seen < refused_min[q] || seen > refused_max[q])
        fail($sformatf("REFUSED of slice %0d is %0d, expected %0d to %0d", q, seen, refused_min[q], refused_max[q]));
      expect_reg(base | 12'h014, 32'(err_bits[q]), $sformatf("ERR_STATUS of slice %0d", q));
      expect_reg(base | 12'h018, n_errors[q],  $sformatf("ERR_COUNT of slice %0d", q));
      expect_reg(base | 12'h01C, FRAMES,       $sformatf("FREE_FRAMES of slice %0d", q));

      for (int w = 0; w < 32; w += 9) begin
        reg_write_word(base | 12'h020, 32'(w));
        expect_reg(base | 12'h020, 32'(w), $sformatf("DEBUG_WARP of slice %0d", q));
        expect_reg(base | 12'h024, 0,      $sformatf("DEBUG_DEPTH of slice %0d", q));
        expect_reg(base | 12'h028, 0,      $sformatf("DEBUG_CALL of slice %0d", q));
        expect_reg(base | 12'h02C, 0,      $sformatf("DEBUG_RETURNED of slice %0d", q));
      end

      reg_write_word(base | 12'h000, 32'hFFFF_FFFF);
      expect_reg(base | 12'h000, n_calls[q], $sformatf("CALLS of slice %0d after a write", q));
      reg_write_word(base | 12'h014, 32'h0000_001F);
      expect_reg(base | 12'h014, 0, $sformatf("ERR_STATUS of slice %0d after clearing", q));
    end

    expect_reg(12'h000, CSU_ID,    "ID");
    expect_reg(12'h010, WARPS,     "CONFIG");
    expect_reg(12'h008, n_fills,   "FILL_COUNT");
    expect_reg(12'h00C, n_reads,   "READ_COUNT");
    reg_write_word(12'h004, 32'h5A5A_0F0F);
    expect_reg(12'h004, 32'h5A5A_0F0F, "SCRATCH");
    expect_reg(12'h500, 0, "unmapped window 5");
    expect_reg(12'hF3C, 0, "unmapped window 15");
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  task automatic set_traffic(bit on);
    for (int q = 0; q < 4; q++) begin
      call_on[q] = on;
      ret_on[q]  = on;
    end
  endtask

  task automatic test_workload();
    int          id;
    real         interval;
    real         worst_interval;

    // Uncontended calls, one quadrant at a time
    knob_groups_min = 1;
    knob_groups_max = 3;
    knob_lat_min    = 1;
    knob_lat_max    = 3;
    for (int q = 0; q < 4; q++) begin
      ret_on[q] = 1'b1;
      time_first_issue[q] = 1'b1;
      for (int k = 0; k < 4; k++) begin
        call_now(q, k * 3, (k == 1) ? 32'h00FF_F00F : 32'hFFFF_FFFF, k + 1, id);
        wait_idle(q, 500);
      end
      time_first_issue[q] = 1'b0;
    end

    // Sustained calls on every quadrant
    knob_nested_pct = 15;
    knob_max_depth  = 3;
    knob_lat_max    = 4;
    interval_on     = 1'b1;
    set_traffic(1'b1);
    wait_ticks(3000);
    interval_on = 1'b0;
    for (int q = 0; q < 4; q++)
      call_on[q] = 1'b0;
    wait_all_idle(2000);

    // Thirty-two groups a call with issue_ready held low at random
    knob_nested_pct    = 0;
    knob_groups_min    = 32;
    knob_groups_max    = 32;
    knob_full_mask_pct = 100;
    knob_issue_stall   = 40;
    knob_burst         = 24;
    rate_on            = 1'b1;
    call_on[0]         = 1'b1;
    wait_ticks(1500);
    call_on[0] = 1'b0;
    wait_idle(0, 2000);
    rate_on = 1'b0;
    set_traffic(1'b1);
    wait_ticks(800);
    for (int q = 0; q < 4; q++)
      call_on[q] = 1'b0;

    worst_interval = 0.0;
    for (int q = 0; q < 4; q++) begin
      if (interval_count[q] < 2)
        fail($sformatf("quadrant %0d took fewer than two calls in the sustained phase", q));
      interval = real'(interval_last[q] - interval_first[q]) / real'(interval_count[q] - 1);
      $display("quadrant %0d: %0d calls in the sustained phase, %0.2f cycles apart", q, interval_count[q], interval);
      if (interval > worst_interval)
        worst_interval = interval;
    end
    if (first_issue_calls == 0)
      fail("no uncontended call was timed");
    if (rate_cycles < 200)
      fail($sformatf("only %0d steady issue cycles were measured", rate_cycles));
    $display("issue rate: %0d groups in %0d steady cycles with issue_ready high", rate_groups, rate_cycles);
    $display("first issue under load: %0d cycles at worst", loaded_issue_worst);
    $display("FIGURE call_interval_cycles %0.2f", worst_interval);
    $display("FIGURE first_issue_cycles %0d", first_issue_worst);
  endtask

  task automatic test_random(bit heavy);
    knob_pause_pct      = heavy ? 30 : 15;
    knob_groups_min     = 1;
    knob_groups_max     = heavy ? 12 : 6;
    knob_full_mask_pct  = 50;
    knob_lat_min        = 1;
    knob_lat_max        = heavy ? 40 : 12;
    knob_nested_pct     = heavy ? 45 : 30;
    knob_max_depth      = 8;
    knob_split_pct      = 30;
    knob_issue_stall    = heavy ? 50 : 20;
    knob_frame_stall    = heavy ? 50 : 20;
    knob_burst          = heavy ? 12 : 3;
    knob_withdraw_after = 6;
    knob_refill_period  = 37;
    reg_agent_on        = 1'b1;
    set_traffic(1'b1);
    wait_ticks(6000);
    knob_refill_period = 0;
  endtask

  // GROUPS must pass 32,768 on every slice, which takes one group a cycle
  // for that many cycles. Each quadrant reads its own record bank, so that
  // no slice waits for a grant.
  task automatic test_counters();
    int fewest;
    knob_groups_min    = 32;
    knob_groups_max    = 32;
    knob_full_mask_pct = 100;
    knob_lat_min       = 1;
    knob_lat_max       = 2;
    knob_own_bank      = 1'b1;
    set_traffic(1'b1);
    do begin
      @(tick);
      fewest = n_groups[0];
      for (int q = 1; q < 4; q++)
        if (n_groups[q] < fewest)
          fewest = n_groups[q];
    end while (fewest <= 32768);
    for (int q = 0; q < 4; q++)
      call_on[q] = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Grouping, bad calls and bad indices, record bank contention
  // ---------------------------------------------------------------------------

  int same_bank_done = 0;

  task automatic test_groups();
    knob_lat_min = 2;
    knob_lat_max = 10;
    for (int q = 0; q < 4; q++)
      ret_on[q] = 1'b1;
    ret_on[1] = 1'b0;

    fork
      groups_back_to_back(0);
      bad_calls_and_returns(1);
      bad_indices(2);
      fill_against_read(3);
    join
    ret_on[1] = 1'b1;
    wait_all_idle(5000);

    // Every slice asks the same record bank for 32 groups at once
    same_bank_done = 0;
    for (int q = 0; q < 4; q++) begin
      automatic int quadrant = q;
      fork
        same_bank_calls(quadrant);
      join_none
    end
    while (same_bank_done != 4)
      @(tick);
    wait_all_idle(5000);

    fill_under_reads();
  endtask

  // Fills of bank 1 wait behind four slices that read the same bank, so the
  // fill buffer takes a second fill while its head waits for a grant. The
  // readers use words 0 to 127 and the fills words 128 to 175, and every
  // filled record is read back once all fills have landed.
  int quadrants_done = 0;

  task automatic fill_under_reads();
    int filled [$];
    int first;
    int full_cycles;

    first = cycle;
    quadrants_done = 0;
    for (int q = 0; q < 4; q++) begin
      automatic int quadrant = q;
      fork
        low_word_calls(quadrant);
      join_none
    end
    wait_ticks(12);
    for (int k = 0; k < 48; k++) begin
      filled.push_back(4 * (128 + k) + 1);
      fill_requests.push_back(4 * (128 + k) + 1);
    end

    full_cycles = 0;
    while (quadrants_done != 4 || fill_busy || fill_requests.size() != 0) begin
      @(tick);
      if (!dut_fill_ready)
        full_cycles++;
    end
    $display("fill buffer full for %0d cycles under bank-1 reads, cycles %0d to %0d", full_cycles, first, cycle);
    if (full_cycles == 0)
      fail("the fill buffer never held two fills behind the slices' reads");
    wait_all_idle(5000);

    quadrants_done = 0;
    for (int q = 0; q < 4; q++) begin
      automatic int quadrant = q;
      fork
        read_back(quadrant, filled);
      join_none
    end
    while (quadrants_done != 4)
      @(tick);
    wait_all_idle(5000);
  endtask

  task automatic read_back(int q, int records [$]);
    call_t call;
    bit    taken;
    call = build_call(5'(q), 32'hFFFF_FFFF, 32, -1);
    for (int lane = 0; lane < 32; lane++)
      call.index[16*lane +: 16] = 16'(records[(lane + 12 * q) % records.size()]);
    send_call(q, call, 0, 6, 0, 0, taken);
    quadrants_done++;
  endtask

  task automatic low_word_calls(int q);
    call_t call;
    bit    taken;
    for (int round = 0; round < 3; round++) begin
      call = build_call(5'(q + 4 * round), 32'hFFFF_FFFF, 32, 1);
      for (int lane = 0; lane < 32; lane++)
        call.index[16*lane +: 16] = 16'(4 * ((32 * q + 8 * round + lane) % 128) + 1);
      send_call(q, call, 0, 6, 0, 0, taken);
    end
    quadrants_done++;
  endtask

  task automatic same_bank_calls(int q);
    call_t call;
    bit    taken;
    for (int round = 0; round < 3; round++) begin
      call = build_call(5'(q + round), 32'hFFFF_FFFF, 32, 2);
      send_call(q, call, 0, 6, 0, 0, taken);
    end
    same_bank_done++;
  endtask

  task automatic groups_back_to_back(int q);
    int    warps  [6] = '{2, 9, 11, 0, 5, 7};
    int    groups [6] = '{7, 8, 32, 7, 32, 8};
    call_t call;
    bit    taken;
    for (int i = 0; i < 6; i++) begin
      call = build_call(5'(warps[i]), 32'hFFFF_FFFF, groups[i], -1);
      send_call(q, call, 0, 6, 0, 0, taken);
    end
    wait_idle(q, 3000);
  endtask

  task automatic bad_calls_and_returns(int q);
    call_t call;
    bit    taken;
    int    id;

    call = build_call(5'(WARPS), 32'hFFFF_FFFF, 2, -1);
    send_call(q, call, 0, 6, 0, 0, taken);
    call = build_call(5'd16, 32'hFFFF_FFFF, 2, -1);
    send_call(q, call, 0, 6, 0, 0, taken);
    call = build_call(5'd31, 32'h0000_0001, 1, -1);
    send_call(q, call, 0, 6, 0, 0, taken);
    call = build_call(5'd4, 32'h0000_0000, 1, -1);
    send_call(q, call, 0, 6, 0, 0, taken);
    call_now(q, 4, 32'h0000_FFFF, 3, id);
    wait_issued(q, id);
    void'(claim(q, 4));
    unwind(q, 4);

    return_now(q, WARPS, 32'h0000_0001);
    return_now(q, 20, 32'h0000_0001);
    return_now(q, 7, 32'h0000_0001);
    call_now(q, 8, 32'h0000_FFFF, 2, id);
    wait_issued(q, id);
    void'(claim(q, 8));
    return_now(q, 8, 32'h0001_0000);
    return_now(q, 8, 32'h0000_0000);
    return_now(q, 8, 32'h0000_00F0);
    unwind(q, 8);
    if (err_bits[q] != 5'b01111)
      fail($sformatf("bad calls and returns on quadrant %0d noted error bits %05b", q, err_bits[q]));
  endtask

  task automatic bad_indices(int q);
    call_t call;
    bit    taken;

    // 0x0405 matches 5 in its low ten bits only
    call = build_call(5'd3, 32'hFFFF_FFFF, 1, -1);
    for (int lane = 0; lane < 32; lane++)
      call.index[16*lane +: 16] = (lane < 16) ? 16'h0005 : 16'h0405;
    send_call(q, call, 0, 6, 0, 0, taken);

    call = build_call(5'd6, 32'hFFFF_FFFF, 1, -1);
    for (int lane = 0; lane < 32; lane++)
      call.index[16*lane +: 16] = (lane == 0) ? 16'h0405 : (lane inside {[8:11]}) ? 16'hFC05 : 16'h0005;
    send_call(q, call, 0, 6, 0, 0, taken);

    call = build_call(5'd7, 32'h00F0_0F00, 1, -1);
    for (int lane = 0; lane < 32; lane++)
      call.index[16*lane +: 16] = 16'h0400 | 16'(lane % 3);
    send_call(q, call, 0, 6, 0, 0, taken);
    wait_idle(q, 2000);
  endtask

  // A fill of record 100 lands at each offset around a call's read of it
  task automatic fill_against_read(int q);
    call_t call;
    bit    taken;
    for (int offset = 0; offset < 14; offset++) begin
      call = build_call(5'(offset % WARPS), 32'hFFFF_FFFF, 1, -1);
      for (int lane = 0; lane < 32; lane++)
        call.index[16*lane +: 16] = 16'd100;
      fork
        send_call(q, call, 0, 6, 0, 0, taken);
        begin
          wait_ticks(offset);
          fill_requests.push_back(100);
        end
      join
      wait_idle(q, 1000);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Stack cases
  // ---------------------------------------------------------------------------

  task automatic test_stack();
    knob_lat_min = 1;
    knob_lat_max = 4;
    fork
      begin
        full_stack(0);
        late_frame(0);
      end
      begin
        push_after_pop(1, 0);
        push_after_pop(1, 1);
        push_after_pop(1, 2);
        push_after_pop(1, 3);
        reserve_case(1);
      end
      returns_across_pops(2);
      sibling_returns(3);
    join
  endtask

  // A warp at 8 levels is refused, other warps go ahead, and the refusal ends
  // two cycles after the return that pops a level.
  task automatic full_stack(int q);
    logic [31:0] masks [$];
    call_t       call;
    bit          taken;
    int          id;

    masks = '{32'hFFFF_FFFF, 32'h0000_FFFF, 32'h0000_00FF, 32'h0000_000F,
              32'h0000_0007, 32'h0000_0003, 32'h0000_0001, 32'h0000_0001};
    build_levels(q, 3, masks);
    wait_ticks(10);
    reg_write_word(12'h120, 32'd3);
    expect_reg(12'h124, 32'd8,  "DEBUG_DEPTH of warp 3 at 8 levels");
    expect_reg(12'h128, 32'd1,  "DEBUG_CALL of warp 3 at 8 levels");
    expect_reg(12'h12C, 32'd0,  "DEBUG_RETURNED of warp 3 at 8 levels");

    refuse_quiet[q] = 1'b1;
    call = build_call(5'd3, 32'h0000_0001, 1, -1);
    send_call(q, call, 0, 6, 0, 5, taken);
    if (taken)
      fail("a header of warp 3 at 8 levels was taken");
    call_now(q, 5, 32'hFFFF_FFFF, 2, id);
    send_call(q, call, 0, 6, 0, 3, taken);
    if (taken)
      fail("a header of warp 3 at 8 levels was taken");
    call_now(q, 7, 32'hF0F0_F0F0, 3, id);
    refuse_quiet[q] = 1'b0;

    ret_on[q] = 1'b1;
    while (!warp_idle(q, 5) || !warp_idle(q, 7))
      @(tick);
    ret_on[q] = 1'b0;
    wait_ticks(6);

    refuse_quiet[q] = 1'b1;
    fork
      return_now(q, 3, 32'h0000_0001);
      send_call(q, call, 0, 6, 0, 0, taken);
    join
    refuse_quiet[q] = 1'b0;
    if (last_header_cycle[q] - last_return_cycle[q] != 2)
      fail($sformatf("warp 3's header was taken %0d cycles after the pop, expected 2",
                     last_header_cycle[q] - last_return_cycle[q]));
    wait_issued(q, last_call_id[q]);
    unwind(q, 3);
    wait_idle(q, 1000);
  endtask

  // The frame beats follow 40 cycles after the level has popped
  task automatic late_frame(int q);
    call_t call;
    bit    taken;
    int    id;
    call = build_call(5'd9, 32'hFFFF_FFFF, 1, -1);
    send_call(q, call, 0, 2, 0, 0, taken);
    id = last_call_id[q];
    wait_issued(q, id);
    unwind(q, 9);
    wait_ticks(40);
    send_call(q, call, 3, 6, 0, 0, taken);
    wait_idle(q, 1000);
  endtask

  // A nested call's header taken offset cycles after the return that pops the
  // level above the one it spills (offset 0 cancels the pop against the push)
  task automatic push_after_pop(int q, int offset);
    logic [31:0] masks [$];
    call_t       call;
    bit          taken;
    masks = '{32'hFFFF_FFFF, 32'h0000_00FF};
    build_levels(q, 6, masks);
    wait_ticks(8);
    call = build_call(5'd6, 32'h0000_000F, 1, -1);
    fork
      return_now(q, 6, 32'h0000_00FF);
      begin
        wait_ticks(offset);
        send_call(q, call, 0, 6, 0, 0, taken);
      end
    join
    if (last_header_cycle[q] - last_return_cycle[q] != offset)
      fail($sformatf("header taken %0d cycles after the popping return, expected %0d",
                     last_header_cycle[q] - last_return_cycle[q], offset));
    wait_issued(q, last_call_id[q]);
    unwind(q, 6);
    wait_idle(q, 1000);
  endtask

  // All frames but four held by every warp except the last, each warp with a
  // nested call to make, and the last warp's first call
  task automatic reserve_case(int q);
    logic [31:0] chain [8] = '{32'hFFFF_FFFF, 32'h0000_FFFF, 32'h0000_00FF, 32'h0000_000F,
                               32'h0000_0003, 32'h0000_0001, 32'h0000_0001, 32'h0000_0001};
    logic [31:0] masks [$];
    call_t       call;
    bit          taken;
    item_t       item;
    int          holders;
    int          count;

    knob_groups_min     = 1;
    knob_groups_max     = 1;
    knob_withdraw_after = 4;
    holders = WARPS - 1;
    for (int w = 0; w < holders; w++) begin
      count = (FRAMES - 4) / holders + ((w < (FRAMES - 4) % holders) ? 1 : 0);
      masks.delete();
      for (int level = 0; level < count; level++)
        masks.push_back(chain[level]);
      build_levels(q, w, masks);
      item.warp   = 5'(w);
      item.due    = cycle;
      item.nested = 1'b0;
      for (int level = 1; level < count; level++) begin
        item.level = level;
        item.mask  = chain[level-1] & ~chain[level];
        if (item.mask != 0)
          items[q].push_back(item);
      end
      item.level  = count;
      item.mask   = chain[count-1];
      item.nested = 1'b1;
      items[q].push_back(item);
    end

    call = build_call(5'(WARPS - 1), 32'hFFFF_FFFF, 1, -1);
    send_call(q, call, 0, 6, 0, 8, taken);
    knob_new_calls  = taken ? 0 : 1;
    knob_nested_pct = 0;
    call_on[q] = 1'b1;
    ret_on[q]  = 1'b1;
    wait_idle(q, 20000);
    call_on[q] = 1'b0;
    ret_on[q]  = 1'b0;
  endtask

  // Four returns to one warp in four cycles, each after a pop that refills
  task automatic returns_across_pops(int q);
    logic [31:0] masks [$];
    logic [31:0] returns [$];
    int          first;

    masks = '{32'hFFFF_FFFF, 32'h0000_000F, 32'h0000_0003, 32'h0000_0001};
    returns = '{32'h0000_0001, 32'h0000_0003, 32'h0000_000F, 32'hFFFF_FFFF};
    for (int round = 0; round < 2; round++) begin
      build_levels(q, 4, masks);
      wait_ticks(8);
      first = -1;
      foreach (returns[i]) begin
        void'(claim(q, 4));
        return_now(q, 4, returns[i]);
        if (first < 0)
          first = last_return_cycle[q];
      end
      if (last_return_cycle[q] - first != returns.size() - 1)
        fail($sformatf("%0d returns to warp 4 took %0d cycles", returns.size(),
                       last_return_cycle[q] - first + 1));
      if (depth_of(q, 4) != 0)
        fail("warp 4 still holds levels after its returns");
      wait_idle(q, 1000);

      // Second round: a partial merge right behind a pop
      masks = '{32'hFFFF_FFFF, 32'h0000_000F, 32'h0000_0003};
      returns = '{32'h0000_0003, 32'h0000_0005, 32'h0000_000A, 32'hFFFF_FFFF};
    end
    $display("returns across pops: one return a cycle on warp 4");
  endtask

  // A return in the nested header's cycle merges below it, a sibling one cycle
  // later fails the lane check, and a full return beside a header cancels the pop.
  task automatic sibling_returns(int q);
    logic [31:0] masks [$];
    call_t       call;
    bit          taken;
    int          first;
    int          second;
    int          errors;

    masks = '{32'hFFFF_FFFF};
    build_levels(q, 10, masks);
    wait_ticks(8);
    errors = n_errors[q];
    call = build_call(5'd10, 32'h0000_FF00, 1, -1);
    fork
      begin
        return_now(q, 10, 32'h0000_00FF);
        first = last_return_cycle[q];
        return_now(q, 10, 32'h00FF_0000);
        second = last_return_cycle[q];
      end
      send_call(q, call, 0, 6, 0, 0, taken);
    join
    if (last_header_cycle[q] != first || second != first + 1)
      fail("the sibling returns did not line up with the nested header");
    if (n_errors[q] != errors + 1)
      fail("the sibling return after the nested header did not count as a lane error");
    wait_issued(q, last_call_id[q]);
    unwind(q, 10);

    masks = '{32'h0000_000F};
    build_levels(q, 11, masks);
    wait_ticks(8);
    call = build_call(5'd11, 32'h0000_0003, 1, -1);
    fork
      return_now(q, 11, 32'h0000_000F);
      send_call(q, call, 0, 6, 0, 0, taken);
    join
    if (last_header_cycle[q] != last_return_cycle[q])
      fail("the pop and the push did not meet in one cycle");
    wait_issued(q, last_call_id[q]);
    unwind(q, 11);
    wait_idle(q, 1000);
  endtask

  // ---------------------------------------------------------------------------
  // Lane depths and debug reads
  // ---------------------------------------------------------------------------

  function automatic int random_lane(logic [31:0] mask);
    int pick;
    pick = int'($urandom % popcount(mask));
    for (int lane = 0; lane < 32; lane++)
      if (mask[lane]) begin
        if (pick == 0)
          return lane;
        pick--;
      end
    return -1;
  endfunction

  function automatic logic [31:0] random_part(logic [31:0] mask);
    return chance(40) ? 32'b1 << random_lane(mask) : random_submask(mask);
  endfunction

  task automatic test_lanes();
    knob_lat_min = 1;
    knob_lat_max = 2;
    fork
      lane_depths(0);
      lane_depths(1);
      lane_depths(2);
      lane_depths(3);
    join
  endtask

  // Each lane leaves the nest at a drop level from 0 to 8 and keeps that
  // depth while the warp goes on to 8 levels. In one round of three a lane
  // drops at level 0 or 1, which leaves its depth counter with bits 3:1 clear
  // while the warp is deeper.
  task automatic lane_depths(int q);
    int drop [32];
    for (int warp = 0; warp < WARPS; warp++)
      for (int round = 0; round < 3; round++) begin
        for (int lane = 0; lane < 32; lane++)
          drop[lane] = ((lane + warp) % 3 == round) ? rand_range(0, 1) : rand_range(0, LEVELS);
        drop[$urandom % 32] = LEVELS;
        nest_warp(q, warp, drop, (round == 0) ? rand_range(1, LEVELS) : 0);
      end
  endtask

  // Push level d with the lanes whose drop level is d or more. At every level,
  // return each lane outside the call alone (RET_LANE), then one good lane
  // beside a bad one (RET_LANE, nothing merged), then some of the lanes that
  // drop here.
  task automatic nest_warp(int q, int warp, int drop [32], int debug_level);
    logic [31:0] mask;
    logic [31:0] next;
    logic [31:0] outside;
    logic [31:0] leaving;
    int          order [32];
    int          errors;
    int          expected;
    int          id;

    for (int level = 1; level <= LEVELS; level++) begin
      mask = '0;
      next = '0;
      for (int lane = 0; lane < 32; lane++) begin
        mask[lane] = (drop[lane] >= level);
        next[lane] = (drop[lane] > level);
      end
      call_now(q, warp, mask, rand_range(1, 2), id);
      wait_issued(q, id);
      void'(claim(q, warp));

      errors   = n_errors[q];
      outside  = ~mask;
      expected = popcount(outside);
      for (int lane = 0; lane < 32; lane++) begin
        int other;
        other        = rand_range(0, lane);
        order[lane]  = order[other];
        order[other] = lane;
      end
      foreach (order[i])
        if (outside[order[i]])
          return_now(q, warp, 32'b1 << order[i]);
      if (outside != 0) begin
        return_now(q, warp, (32'b1 << random_lane(mask)) | (32'b1 << random_lane(outside)));
        expected++;
      end
      if (n_errors[q] - errors != expected)
        fail($sformatf("warp %0d of quadrant %0d at depth %0d: %0d lane errors noted, %0d expected",
                       warp, q, level, n_errors[q] - errors, expected));

      // At the top level some lanes stay out, so the level does not pop
      leaving = (level == LEVELS) ? mask : mask & ~next;
      if (leaving != 0 && chance(70)) begin
        leaving = random_submask(leaving);
        if (leaving != mask)
          return_now(q, warp, leaving);
      end
      if (level == debug_level)
        check_debug(q, warp);
    end
    unwind_in_parts(q, warp);
  endtask

  // Single lanes and parts of the top level, until the warp is at depth 0
  task automatic unwind_in_parts(int q, int warp);
    level_t      top;
    logic [31:0] left;
    while (depth_of(q, warp) > 0) begin
      void'(claim(q, warp));
      top  = stack[q][warp][depth_of(q, warp) - 1];
      left = top.call_mask & ~top.returned;
      return_now(q, warp, chance(30) ? left : random_part(left));
    end
    void'(claim(q, warp));
  endtask

  // The quadrant's own task is blocked here, so the warp stays quiet and the reads are exact
  task automatic check_debug(int q, int warp);
    logic [11:0] base;
    level_t      top;
    string       name;
    base = 12'((q + 1) << 8);
    top  = stack[q][warp][depth_of(q, warp) - 1];
    name = $sformatf("of warp %0d on slice %0d", warp, q);
    wait_ticks(3);
    reg_write_word(base | 12'h020, 32'(warp));
    expect_reg(base | 12'h024, 32'(depth_of(q, warp)), {"DEBUG_DEPTH ", name});
    expect_reg(base | 12'h028, top.call_mask,          {"DEBUG_CALL ", name});
    expect_reg(base | 12'h02C, top.returned,           {"DEBUG_RETURNED ", name});
  endtask

  // ---------------------------------------------------------------------------
  // Core reset alone
  // ---------------------------------------------------------------------------

  int first_access_done = 0;

  task automatic first_access(int q);
    call_t call;
    bit    taken;
    fork
      begin
        call = build_call(5'd1, 32'hFFFF_FFFF, 2, -1);
        send_call(q, call, 0, 6, 0, 0, taken);
      end
      return_now(q, 2, 32'h0000_0001);
    join
    first_access_done++;
  endtask

  // Every port is offered a transfer during the reset, so each is tried in
  // the first cycle after it ends.
  task automatic core_reset_pulse(int length);
    bit call_was [4];
    bit ret_was  [4];
    nx_rst_n = 1'b0;
    wait_ticks(length);
    for (int q = 0; q < 4; q++) begin
      call_was[q] = call_on[q];
      ret_was[q]  = ret_on[q];
      call_on[q]  = 1'b0;
      ret_on[q]   = 1'b0;
    end
    wait_ticks(1);
    first_access_done = 0;
    for (int q = 0; q < 4; q++) begin
      automatic int quadrant = q;
      fork
        first_access(quadrant);
      join_none
    end
    fill_requests.push_back(int'($urandom % 1024));
    wait_ticks(2);
    nx_rst_n = 1'b1;
    while (first_access_done != 4)
      @(tick);
    for (int q = 0; q < 4; q++) begin
      call_on[q] = call_was[q];
      ret_on[q]  = ret_was[q];
    end
  endtask

  task automatic test_core_reset();
    logic [31:0] masks [$];
    int          id;

    knob_pause_pct      = 10;
    knob_groups_max     = 6;
    knob_lat_max        = 12;
    knob_nested_pct     = 30;
    knob_split_pct      = 20;
    knob_issue_stall    = 10;
    knob_frame_stall    = 10;
    knob_burst          = 3;
    knob_withdraw_after = 6;
    reg_agent_on        = 1'b1;
    set_traffic(1'b1);
    for (int n = 0; n < 3; n++) begin
      wait_ticks(rand_range(300, 700));
      core_reset_pulse(rand_range(8, 20));
    end
    wait_ticks(300);

    // A warp left at three levels comes back from the reset with clean lane counters
    call_on[0] = 1'b0;
    wait_idle(0, 5000);
    ret_on[0] = 1'b0;
    masks = '{32'hFFFF_FFFF, 32'h0000_FFFF, 32'h0000_00FF};
    build_levels(0, 7, masks);
    wait_ticks(20);
    core_reset_pulse(10);
    call_on[0] = 1'b0;
    ret_on[0]  = 1'b1;
    wait_idle(0, 2000);
    ret_on[0]  = 1'b0;
    reg_write_word(12'h120, 32'd7);
    expect_reg(12'h124, 32'd0, "DEBUG_DEPTH of warp 7 after the reset");
    expect_reg(12'h128, 32'd0, "DEBUG_CALL of warp 7 after the reset");
    call_now(0, 7, 32'h0000_FFFF, 1, id);
    wait_issued(0, id);
    void'(claim(0, 7));
    return_now(0, 7, 32'h00FF_0000);
    return_now(0, 7, 32'h0000_FFFF);

    set_traffic(1'b0);
    for (int q = 0; q < 4; q++)
      ret_on[q] = 1'b1;
    wait_all_idle(5000);
    reg_agent_on = 1'b0;
    while (reg_busy)
      @(tick);

    // A short core reset swept across every cycle of a slice register access
    for (int offset = 0; offset < 48; offset++)
      reset_during_access(offset, offset % 2 == 1);
  endtask

  task automatic reset_during_access(int offset, bit write);
    logic [31:0] data;
    logic [31:0] value;
    bit          done;
    value = 32'((offset % 31) + 1);
    fork
      if (write)
        reg_access(1'b1, 12'h220, value, data, done);
      else
        reg_access(1'b0, 12'h11C, '0, data, done);
      begin
        do
          @(tick);
        while (!reg_req);
        wait_ticks(offset);
        nx_rst_n = 1'b0;
        wait_ticks(4);
        nx_rst_n = 1'b1;
      end
    join
    if (!done)
      fail($sformatf("the access with a core reset %0d cycles in did not complete", offset));
    if (!write && data != FRAMES)
      fail($sformatf("FREE_FRAMES read %0d with a core reset %0d cycles in", data, offset));
    wait_ticks(12);
    if (write) begin
      reg_read(12'h220, data);
      if (data != 0 && data != value)
        fail($sformatf("DEBUG_WARP reads %0d after a write of %0d cut by a core reset", data, value));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Register-port reset alone
  // ---------------------------------------------------------------------------

  task automatic test_reg_reset();
    logic [31:0] data;
    logic [31:0] second;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit          done;
    bit          write;

    knob_pause_pct   = 10;
    knob_groups_max  = 6;
    knob_lat_max     = 12;
    knob_nested_pct  = 25;
    knob_split_pct   = 20;
    knob_issue_stall = 10;
    knob_frame_stall = 10;
    knob_burst       = 3;
    set_traffic(1'b1);
    reg_write_word(12'h004, 32'h1234_5678);

    for (int offset = 0; offset < 48; offset++) begin
      write     = (offset % 2 == 1);
      old_value = scratch_value;
      new_value = $urandom;
      fork
        begin
          reg_access(write, write ? 12'h004 : 12'h000, new_value, data, done);
          if (done && !write && data != CSU_ID)
            fail($sformatf("ID read 0x%08h with a register-port reset %0d cycles in", data, offset));
        end
        begin
          do
            @(tick);
          while (!reg_req);
          wait_ticks(offset);
          nx_reg_rst_n = 1'b0;
          wait_ticks(32);
          nx_reg_rst_n = 1'b1;
        end
        begin
          // Requested during the reset and held, so it is tried at once after it
          while (nx_reg_rst_n)
            @(tick);
          reg_access(1'b0, 12'h004, '0, second, done, 1'b1);
        end
      join
      if (second != old_value && !(write && second == new_value))
        fail($sformatf("SCRATCH reads 0x%08h after a register-port reset, expected 0x%08h%s", second,
                       old_value, write ? " or the cut write" : ""));
      scratch_value = second;
      scratch_known = 1'b1;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Register-port reset across a held read
  // ---------------------------------------------------------------------------

  // Phase of reg_clk's rising edge after clk's
  function automatic real reg_clk_phase();
    real since;
    since = $realtime - period_ns / 2.0;
    return since - period_ns * $floor(since / period_ns);
  endfunction

  task automatic shift_reg_clk(real shift_ns);
    reg_clk_shift_ns = shift_ns;
    while (reg_clk_shift_ns > 0.0)
      @(posedge reg_clk);
    @(posedge reg_clk);
    sweep_phase_ns = reg_clk_phase();
  endtask

  // reg_req is raised and held until an acknowledge after the reset, so a
  // reg_ack given before the reset stays high until the reset clears it.
  // With offset -1 there is no reset, and latency returns the cycles from
  // reg_req to reg_ack.
  task automatic read_through_reset(logic [11:0] address, logic [31:0] expected, string name,
                                    int offset, output int latency);
    int start;
    int waited;

    while (dut_reg_ack)
      @(posedge reg_clk);
    sweep_name     = name;
    sweep_expected = expected;
    sweep_offset   = offset;
    sweep_released = (offset < 0);
    sweep_before   = 0;
    sweep_after    = 0;
    sweep_differs  = 1'b0;

    @(negedge reg_clk);
    reg_req   = 1'b1;
    reg_write = 1'b0;
    reg_addr  = address;
    reg_wdata = '0;
    start     = cycle;

    // Reset four register clocks long, above the three of the limit
    if (offset >= 0) begin
      wait_ticks(offset);
      nx_reg_rst_n = 1'b0;
      wait_ticks(32);
      nx_reg_rst_n = 1'b1;
      sweep_released = 1'b1;
      sweep_resets++;
    end

    waited = 0;
    while (sweep_after == 0) begin
      @(tick);
      if (++waited > 800)
        fail($sformatf("%s held through a reset %0d cycles in was not acknowledged after it", name, offset));
    end
    latency = cycle - start;

    @(negedge reg_clk);
    reg_req = 1'b0;
    waited  = 0;
    while (dut_reg_ack) begin
      @(tick);
      if (++waited > 800)
        fail($sformatf("reg_ack stayed high after %s", name));
    end
    repeat (2)
      @(posedge reg_clk);

    if (sweep_before > 1)
      fail($sformatf("%s was acknowledged %0d times before a reset %0d cycles in", name, sweep_before, offset));
    if (sweep_after != 1)
      fail($sformatf("%s was acknowledged %0d times after a reset %0d cycles in", name, sweep_after, offset));
    if (sweep_differs)
      model_differences++;
  endtask

  task automatic reset_sweep(logic [11:0] address, logic [31:0] expected, string name);
    int latency;
    int unused;
    int late_acks;
    int faults;

    read_through_reset(address, expected, name, -1, latency);
    late_acks = sweep_late_acks;
    faults    = faulty_acks;
    for (int offset = 0; offset <= latency + 6; offset++)
      read_through_reset(address, expected, name, offset, unused);
    $display("%s, reg_clk phase %.3f ns: reg_ack %0d cycles after reg_req, resets 0 to %0d cycles in, %0d acknowledged with the reset pin low, %0d faulty",
             name, sweep_phase_ns, latency, latency + 6, sweep_late_acks - late_acks, faulty_acks - faults);
  endtask

  // Traffic is idle, so FREE_FRAMES of slice 0 holds 64 throughout
  task automatic test_reg_reset_read();
    int start;

    // The sweep takes about 40,000 cycles
    start        = cycle;
    cycle_limit += 50000;
    sweep_on     = 1'b1;
    @(posedge reg_clk);
    sweep_phase_ns = reg_clk_phase();

    // Four phases a quarter of a clk period apart, none on an edge of clk
    for (int step = 0; step < 4; step++) begin
      if (step > 0)
        shift_reg_clk(period_ns / 4.0);
      reset_sweep(12'h000, CSU_ID, "ID (0x000)");
      reset_sweep(12'h11C, FRAMES, "FREE_FRAMES of slice 0 (0x11C)");
    end
    sweep_on = 1'b0;

    $display("reset sweep: %0d cycles, %0d resets, %0d acknowledges given with the reset pin already low, %0d faulty acknowledges, %0d resets that differ from the model",
             cycle - start, sweep_resets, sweep_late_acks, faulty_acks, model_differences);
    if (faulty_acks != 0 || model_differences != 0)
      fail($sformatf("%0d faulty acknowledges and %0d resets that differ from the model, in %0d resets held across a read",
                     faulty_acks, model_differences, sweep_resets));
    if (sweep_late_acks == 0)
      fail("no acknowledge was given with the reset pin low, so no reset met the reg_clk side's last edge out of reset");
  endtask

  // ---------------------------------------------------------------------------
  // Both resets across a write
  // ---------------------------------------------------------------------------

  // rst_n is held for three clk cycles, the limit, and reg_rst_n for five
  // reg_clk rising edges counted from the pin's fall, not from the agent's
  // edge, because reg_clk can rise in the half cycle before the pin changes.
  task automatic both_resets();
    nx_rst_n     = 1'b0;
    nx_reg_rst_n = 1'b0;
    fork
      begin
        wait_ticks(3);
        nx_rst_n = 1'b1;
      end
      begin
        wait (reg_rst_n === 1'b0);
        repeat (5)
          @(posedge reg_clk);
        nx_reg_rst_n = 1'b1;
      end
    join
  endtask

  // SCRATCH and every slice's DEBUG_WARP must be 0. A register found written
  // is cleared again, so that the next point starts from reset values.
  task automatic check_reset_values(string moment, output bit written);
    logic [11:0] address;
    logic [31:0] seen;
    string       name;
    written = 1'b0;
    for (int target = 0; target < 5; target++) begin
      address = (target == 0) ? 12'h004 : (12'(target << 8) | 12'h020);
      name    = (target == 0) ? "SCRATCH" : $sformatf("DEBUG_WARP of slice %0d", target - 1);
      reg_read(address, seen);
      if (seen !== 32'd0) begin
        if (both_written < 10)
          $display("cycle %0d: %s (0x%03h) reads 0x%0h %s, reset value 0",
                   cycle, name, address, seen, moment);
        written = 1'b1;
        reg_write_word(address, 32'd0);
      end
    end
    scratch_value = '0;
    scratch_known = 1'b1;
  endtask

  // The reg_clk side takes the write at the first reg_clk edge after reg_req
  // rises, and both resets are asserted offset clk edges after it.
  task automatic write_through_resets(logic [11:0] address, logic [31:0] value, string name, int offset);
    logic [31:0] unused;
    bit          done;
    bit          written;
    int          rises;
    both_name    = $sformatf("write of 0x%0h to %s, resets %0d clk edges after the reg_clk edge that took it, reg_clk phase %.3f ns",
                             value, name, offset, sweep_phase_ns);
    both_differs = 1'b0;
    fork
      reg_access(1'b1, address, value, unused, done);
      begin
        wait (reg_req === 1'b1);
        @(posedge reg_clk);
        rises = reg_ack_rises;
        wait_ticks(offset);
        if (reg_ack_rises != rises)
          both_acknowledged++;
        both_resets();
      end
    join
    check_reset_values({"after both resets, ", both_name}, written);
    both_points++;
    if (written)
      both_written++;
    if (both_differs)
      both_mismatch++;
  endtask

  // Clk edges from the reg_clk edge that takes a write to reg_ack, with no reset
  task automatic write_latency(logic [11:0] address, output int latency);
    logic [31:0] unused;
    bit          done;
    int          taken;
    fork
      reg_access(1'b1, address, 32'd1, unused, done);
      begin
        wait (reg_req === 1'b1);
        @(posedge reg_clk);
        taken = cycle;
        wait (dut_reg_ack === 1'b1);
        latency = cycle - taken;
      end
    join
    reg_write_word(address, 32'd0);
  endtask

  // Traffic is idle. At each phase the resets are swept from the reg_clk edge
  // that takes the write to the first clk edge after reg_ack rises, so the
  // sweep holds writes that the core side has not yet presented, writes made
  // before the resets act, and writes already acknowledged.
  task automatic test_reg_reset_both();
    int          start;
    int          latency;
    bit          written;
    logic [11:0] address;

    // The sweep takes about 100,000 cycles
    start        = cycle;
    cycle_limit += 120000;
    both_on      = 1'b1;
    if (both_power_up) begin
      both_name = "reads after power-up";
      check_reset_values("after power-up", written);
      if (written)
        fail("a register read other than its reset value after power-up");
    end
    @(posedge reg_clk);
    sweep_phase_ns = reg_clk_phase();

    // Four phases a quarter of a clk period apart, then a last shift back to
    // the first, so a run joined after this one starts at the usual phase
    for (int step = 0; step < 4; step++) begin
      if (step > 0)
        shift_reg_clk(period_ns / 4.0);

      write_latency(12'h120, latency);
      for (int offset = 0; offset <= latency + 1; offset++) begin
        address = 12'((offset % 4 + 1) << 8) | 12'h020;
        write_through_resets(address, 32'(offset % 31 + 1), $sformatf("DEBUG_WARP of slice %0d", offset % 4), offset);
      end
      $display("DEBUG_WARP, reg_clk phase %.3f ns: reg_ack %0d clk edges after the write is taken, resets 0 to %0d edges after it",
               sweep_phase_ns, latency, latency + 1);

      write_latency(12'h004, latency);
      for (int offset = 0; offset <= latency + 1; offset++)
        write_through_resets(12'h004, 32'hC5A0_0000 | 32'(step << 8) | 32'(offset + 1), "SCRATCH", offset);
      $display("SCRATCH, reg_clk phase %.3f ns: reg_ack %0d clk edges after the write is taken, resets 0 to %0d edges after it",
               sweep_phase_ns, latency, latency + 1);
    end
    shift_reg_clk(period_ns / 4.0);
    both_on = 1'b0;

    $display("both resets: %0d cycles, %0d writes, %0d acknowledged before the resets, %0d left a register written, %0d differ from the model",
             cycle - start, both_points, both_acknowledged, both_written, both_mismatch);
    if (both_written != 0 || both_mismatch != 0)
      fail($sformatf("%0d of %0d writes cut by both resets left a register written after them, %0d differ from the model",
                     both_written, both_points, both_mismatch));
    if (both_acknowledged == 0 || both_acknowledged == both_points)
      fail("the sweep did not span both writes cut by the resets and writes acknowledged before them");
  endtask

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  initial begin
    string tests [$];
    int    first;

    // A run may name several tests, separated by commas, which run in turn
    // before one set of final checks. Revisions 2 and 3 join two runs this
    // way, because their lists are at the limit of twelve.
    void'($value$plusargs("test=%s", test));
    first = 0;
    for (int i = 0; i <= test.len(); i++)
      if (i == test.len() || test[i] == ",") begin
        tests.push_back(test.substr(first, i - 1));
        first = i + 1;
      end
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    for (int q = 0; q < 4; q++) begin
      automatic int quadrant = q;
      fork
        call_agent(quadrant);
        return_agent(quadrant);
        ready_agent(quadrant);
      join_none
    end
    fork
      fill_agent();
      reg_agent();
    join_none

    // Both resets from power-up, longer than three register clocks. A run
    // that starts with reg_reset_both holds them for that run's short lengths
    // instead, so that the netlists' random power-up states meet those too.
    if (tests[0] == "reg_reset_both") begin
      both_power_up = 1'b1;
      both_resets();
    end else begin
      wait_ticks(48);
      nx_rst_n     = 1'b1;
      nx_reg_rst_n = 1'b1;
    end
    wait_ticks(8);

    for (int r = 0; r < 1024; r++)
      fill_requests.push_back(r);
    while (fill_requests.size() != 0 || fill_busy)
      @(tick);

    foreach (tests[n])
      case (tests[n])
        "workload": test_workload();
        "random":   test_random(1'b0);
        "stress":   test_random(1'b1);
        "groups":   test_groups();
        "stack":    test_stack();
        "lanes":    test_lanes();
        "counters": test_counters();
        "core_reset": test_core_reset();
        "reg_reset":  test_reg_reset();
        "reg_reset_read": test_reg_reset_read();
        "reg_reset_both": test_reg_reset_both();
        default:    fail($sformatf("unknown test '%s'", tests[n]));
      endcase

    final_checks();
    wait_ticks(4);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule

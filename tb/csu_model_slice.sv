// =============================================================================
// csu_model_slice.sv : reference model of one call slice
// =============================================================================

// The model keeps its state in blocking variables updated once a clock edge,
// and publishes the outputs through nonblocking copies.
// verilator lint_off BLKSEQ

module csu_model_slice
  import csu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   scan_out,

  input  logic         call_valid,
  output logic         call_ready,
  input  logic [255:0] call_data,

  input  logic         ret_valid,
  output logic         ret_ready,
  input  logic [4:0]   ret_warp,
  input  logic [31:0]  ret_mask,

  output logic         issue_valid,
  input  logic         issue_ready,
  output logic [4:0]   issue_warp,
  output logic [31:0]  issue_mask,
  output logic [5:0]   issue_frame,
  output logic [31:0]  issue_pc,
  output logic [63:0]  issue_arg,
  output logic [31:0]  issue_flags,

  output logic         frame_valid,
  input  logic         frame_ready,
  output logic [255:0] frame_data,
  output logic         frame_last,

  output logic         rec_req_valid,
  input  logic         rec_req_ready,
  output logic [9:0]   rec_req_index,
  input  logic         rec_rsp_valid,
  input  logic [127:0] rec_rsp_data,

  input  logic         csr_req,
  input  logic         csr_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]  csr_rdata,
  output logic         csr_ack
);

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  localparam logic [1:0] BUFFER_FREE    = 2'd0;
  localparam logic [1:0] BUFFER_FILLING = 2'd1;
  localparam logic [1:0] BUFFER_READY   = 2'd2;

  // Reset seen at the previous edge (holds the readies low one more cycle)
  logic                reset_seen;
  // A netlist run starts from a random model state, so the model's own
  // consistency errors count only once it has been reset.
  bit                  initialised = 1'b0;

  // Call intake
  logic [2:0]          beat;
  logic                call_drop;
  logic                call_buffer;
  logic [5:0]          call_frame;
  logic                ready_q;
  logic [31:0]         refuse_q;

  logic                header_valid;
  logic [4:0]          header_warp;
  logic [31:0]         header_mask;
  logic [31:0]         header_pc;
  logic [5:0]          header_frame;

  logic [1:0]          buffer_state     [2];
  logic [15:0]         buffer_index     [2][LANES];
  logic [4:0]          buffer_warp      [2];
  logic [5:0]          buffer_frame     [2];
  logic [31:0]         buffer_remaining [2];
  logic                alloc_pointer;
  logic                group_pointer;

  logic                write_valid;
  logic [1:0]          write_bank;
  logic [5:0]          write_frame;
  logic [255:0]        write_data;

  // Frame allocator
  logic [FRAMES-1:0]   frame_free;
  logic [FRAMES-1:0]   frame_written;

  // Grouper
  logic                group_valid;
  logic [9:0]          group_index;

  // Record and issue
  int unsigned         credits;
  int unsigned         queue_count;
  logic [4:0]          queue_warp  [QDEPTH];
  logic [31:0]         queue_mask  [QDEPTH];
  logic [5:0]          queue_frame [QDEPTH];
  logic                queue_bad   [QDEPTH];
  logic                response_valid;
  logic [127:0]        response_data;
  int unsigned         skid_count;
  logic [127:0]        skid_data   [QDEPTH];
  logic                issue_reg_valid;
  logic [4:0]          issue_reg_warp;
  logic [31:0]         issue_reg_mask;
  logic [5:0]          issue_reg_frame;
  logic [127:0]        issue_reg_record;

  // Reconvergence stack and lane depth
  logic [3:0]          depth        [32];
  logic [31:0]         top_call     [32];
  logic [31:0]         top_returned [32];
  logic [31:0]         top_pc       [32];
  logic [5:0]          top_frame    [32];
  logic [3:0]          lane_depth   [32][LANES];
  logic [LEVEL_W-1:0]  stack_memory [2**STACK_ADDR_W];
  logic                spill_valid;
  logic [6:0]          spill_address;
  logic [LEVEL_W-1:0]  spill_data;
  logic                return_valid;
  logic [4:0]          return_warp;
  logic [31:0]         return_mask;
  logic                ret_ready_q;

  // Frame return
  int unsigned         popq_count;
  logic [4:0]          popq_warp  [POPQ];
  logic [31:0]         popq_mask  [POPQ];
  logic [31:0]         popq_pc    [POPQ];
  logic [5:0]          popq_frame [POPQ];
  logic [2:0]          slot;
  int unsigned         out_credits;
  logic                read_valid;
  logic [255:0]        read_data;
  logic                read_last;
  int unsigned         fifo_count;
  logic [255:0]        fifo_data [OUTQ];
  logic                fifo_last [OUTQ];
  logic [255:0]        frame_bank [4][FRAMES];

  // Registers
  logic [31:0]         count_calls;
  logic [31:0]         count_groups;
  logic [31:0]         count_returns;
  logic [31:0]         count_pops;
  logic [31:0]         count_refused;
  logic [31:0]         error_count;
  logic [4:0]          error_status;
  logic [4:0]          debug_warp;
  logic                csr_ack_q;
  logic [31:0]         csr_rdata_q;
  logic                csr_req_q;
  logic                csr_done_q;
  logic                csr_write_q;
  logic [7:0]          csr_addr_q;
  logic [31:0]         csr_wdata_q;

  // Published copies behind call_ready
  logic                ready_out;
  logic                header_expected_out;
  logic [31:0]         refuse_out;

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  function automatic logic [4:0] lowest_lane(input logic [31:0] mask);
    lowest_lane = 5'd0;
    for (int lane = LANES - 1; lane >= 0; lane--)
      if (mask[lane])
        lowest_lane = 5'(lane);
  endfunction

  function automatic logic [5:0] lowest_frame(input logic [FRAMES-1:0] map);
    lowest_frame = 6'd0;
    for (int frame = FRAMES - 1; frame >= 0; frame--)
      if (map[frame])
        lowest_frame = 6'(frame);
  endfunction

  function automatic logic [6:0] stack_address(input logic [4:0] warp, input logic [3:0] level);
    stack_address = 7'(int'(warp) * STACK_STRIDE + int'(level) - 1);
  endfunction

  function automatic int unsigned count_ones(input logic [FRAMES-1:0] map);
    count_ones = 0;
    for (int frame = 0; frame < FRAMES; frame++)
      count_ones += int'(map[frame]);
  endfunction

  // ---------------------------------------------------------------------------
  // One clock edge
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin : edge_update
    logic               take_header;
    logic               take_beat;
    logic               refused;
    logic               drop;
    logic [4:0]         new_warp;
    logic [31:0]        new_mask;
    logic [31:0]        new_pc;
    logic [5:0]         new_frame;

    logic               form;
    logic               group_leaving;
    logic [31:0]        remaining;
    logic [15:0]        lead_index;
    logic [31:0]        group_mask;
    logic               group_bad;

    logic               issue_taken;
    logic               load_issue;
    logic [127:0]       record;
    logic               response_to_skid;

    logic               take_return;
    logic               error_warp;
    logic               error_empty;
    logic               error_lane;
    logic               merge_keep;
    logic               merge_pop;
    logic [31:0]        merged;
    logic [4:0]         pop_warp;
    logic [3:0]         pop_depth;
    logic               push_valid;
    logic [4:0]         push_warp;
    logic [31:0]        push_mask;
    logic [31:0]        push_pc;
    logic [5:0]         push_frame;
    logic               cancel;
    logic               spill_now;
    logic [6:0]         spill_address_new;
    logic [LEVEL_W-1:0] spill_value;
    logic               refill;
    logic [LEVEL_W-1:0] refill_value;
    logic               spill_write;

    logic               frame_taken;
    logic               issue_slot;
    logic [255:0]       slot_data;

    logic               csr_access;
    logic [31:0]        csr_value;
    logic [4:0]         error_set;
    logic [4:0]         error_clear;
    logic [31:0]        error_events;

    if (rst_n !== 1'b1) begin

      // -----------------------------------------------------------------------
      // Reset
      // -----------------------------------------------------------------------

      reset_seen      = 1'b1;
      initialised     = 1'b1;
      beat            = 3'd0;
      call_drop       = 1'b0;
      ready_q         = 1'b0;
      refuse_q        = '0;
      header_valid    = 1'b0;
      buffer_state[0] = BUFFER_FREE;
      buffer_state[1] = BUFFER_FREE;
      alloc_pointer   = 1'b0;
      group_pointer   = 1'b0;
      write_valid     = 1'b0;
      frame_free      = '1;
      frame_written   = '0;
      group_valid     = 1'b0;
      credits         = QDEPTH;
      queue_count     = 0;
      response_valid  = 1'b0;
      skid_count      = 0;
      issue_reg_valid = 1'b0;
      for (int warp = 0; warp < 32; warp++) begin
        depth[warp] = 4'd0;
        for (int lane = 0; lane < LANES; lane++)
          lane_depth[warp][lane] = 4'd0;
      end
      spill_valid     = 1'b0;
      return_valid    = 1'b0;
      ret_ready_q     = 1'b0;
      popq_count      = 0;
      slot            = 3'd0;
      out_credits     = OUTQ;
      read_valid      = 1'b0;
      fifo_count      = 0;
      count_calls     = '0;
      count_groups    = '0;
      count_returns   = '0;
      count_pops      = '0;
      count_refused   = '0;
      error_count     = '0;
      error_status    = '0;
      debug_warp      = '0;  // DEBUG_WARP is a control register, so it is reset too
      csr_ack_q       = 1'b0;
      csr_rdata_q     = '0;
      csr_req_q       = 1'b0;
      csr_done_q      = 1'b0;

    end else begin

      // -----------------------------------------------------------------------
      // Decisions from the state at the start of the cycle
      // -----------------------------------------------------------------------

      // Call channel
      new_warp    = call_data[4:0];
      new_mask    = call_data[63:32];
      new_pc      = call_data[95:64];
      refused     = call_valid && beat == 3'd0 && ready_q && refuse_q[new_warp];
      take_header = call_valid && ready_q && beat == 3'd0 && !refuse_q[new_warp];
      take_beat   = call_valid && ready_q && beat != 3'd0;
      drop        = take_header && (int'(new_warp) >= WARPS || new_mask == '0);
      // A frame freed in this cycle is not offered to a header of the same cycle
      new_frame   = lowest_frame(frame_free);
      if (take_header && !drop && buffer_state[alloc_pointer] != BUFFER_FREE)
        if (initialised) $error("csu_model_slice: header taken without a free index buffer");

      // Grouper
      group_leaving = group_valid && rec_req_ready;
      form          = buffer_state[group_pointer] == BUFFER_READY && credits > 0 &&
                      (!group_valid || rec_req_ready);
      remaining     = buffer_remaining[group_pointer];
      lead_index    = buffer_index[group_pointer][lowest_lane(remaining)];
      group_mask    = '0;
      for (int lane = 0; lane < LANES; lane++)
        if (remaining[lane] && buffer_index[group_pointer][lane] == lead_index)
          group_mask[lane] = 1'b1;
      group_bad     = lead_index[15:10] != 6'd0;

      // Issue register
      issue_taken      = issue_reg_valid && issue_ready;
      load_issue       = (!issue_reg_valid || issue_taken) && (skid_count > 0 || response_valid);
      record           = (skid_count > 0) ? skid_data[0] : response_data;
      response_to_skid = response_valid && !(load_issue && skid_count == 0);
      if (load_issue && queue_count == 0)
        if (initialised) $error("csu_model_slice: record arrived with no group in flight");

      // Return merge, counted in RETURNS in the merge cycle rather than the take cycle
      take_return = ret_valid && ret_ready_q;
      error_warp  = 1'b0;
      error_empty = 1'b0;
      error_lane  = 1'b0;
      merge_keep  = 1'b0;
      merge_pop   = 1'b0;
      merged      = '0;
      pop_warp    = return_warp;
      pop_depth   = 4'd0;
      if (return_valid) begin
        if (int'(return_warp) >= WARPS) begin
          error_warp = 1'b1;
        end else if (depth[return_warp] == 4'd0) begin
          error_empty = 1'b1;
        end else begin
          for (int lane = 0; lane < LANES; lane++)
            if (return_mask[lane] && lane_depth[return_warp][lane] < depth[return_warp])
              error_lane = 1'b1;
          if (!error_lane) begin
            merged    = top_returned[return_warp] | return_mask;
            pop_depth = depth[return_warp];
            if ((top_call[return_warp] & ~merged) == '0)
              merge_pop = 1'b1;
            else
              merge_keep = 1'b1;
          end
        end
      end

      // Push of the header taken last cycle
      push_valid        = header_valid;
      push_warp         = header_warp;
      push_mask         = header_mask;
      push_pc           = header_pc;
      push_frame        = header_frame;
      cancel            = push_valid && merge_pop && pop_warp == push_warp;
      spill_now         = 1'b0;
      spill_address_new = '0;
      spill_value       = '0;
      if (push_valid && !cancel && depth[push_warp] != 4'd0) begin
        spill_now           = 1'b1;
        spill_address_new   = stack_address(push_warp, depth[push_warp]);
        spill_value[31:0]   = top_call[push_warp];
        spill_value[63:32]  = (merge_keep && pop_warp == push_warp) ? merged : top_returned[push_warp];
        spill_value[95:64]  = top_pc[push_warp];
        spill_value[101:96] = top_frame[push_warp];
      end

      // Stack macro port: a refill read wins over the spill buffer
      refill       = merge_pop && !cancel && pop_depth >= 4'd2;
      refill_value = '0;
      if (refill) begin
        if (spill_valid && spill_address == stack_address(pop_warp, pop_depth - 4'd1))
          refill_value = spill_data;
        else
          refill_value = stack_memory[stack_address(pop_warp, pop_depth - 4'd1)];
      end
      spill_write = spill_valid && !refill;

      // Frame return sequencer
      frame_taken = fifo_count > 0 && frame_ready;
      issue_slot  = popq_count > 0 && frame_written[popq_frame[0]] && out_credits > 0 &&
                    !(slot != 3'd0 && write_valid && write_bank == 2'(slot - 3'd1));
      slot_data   = '0;
      if (slot == 3'd0) begin
        slot_data[4:0]   = popq_warp[0];
        slot_data[63:32] = popq_mask[0];
        slot_data[95:64] = popq_pc[0];
      end else begin
        slot_data = frame_bank[2'(slot - 3'd1)][popq_frame[0]];
      end

      // Register access from the bus inputs registered at the pins, read data
      // sampled before this cycle's updates
      csr_access = csr_req_q && !csr_done_q;
      csr_value  = '0;
      case (csr_addr_q[7:2])
        CSR_CALLS[7:2]:          csr_value = count_calls;
        CSR_GROUPS[7:2]:         csr_value = count_groups;
        CSR_RETURNS[7:2]:        csr_value = count_returns;
        CSR_POPS[7:2]:           csr_value = count_pops;
        CSR_REFUSED[7:2]:        csr_value = count_refused;
        CSR_ERR_STATUS[7:2]:     csr_value = {27'd0, error_status};
        CSR_ERR_COUNT[7:2]:      csr_value = error_count;
        CSR_FREE_FRAMES[7:2]:    csr_value = count_ones(frame_free);
        CSR_DEBUG_WARP[7:2]:     csr_value = {27'd0, debug_warp};
        CSR_DEBUG_DEPTH[7:2]:    csr_value = (int'(debug_warp) < WARPS) ? {28'd0, depth[debug_warp]} : '0;
        CSR_DEBUG_CALL[7:2]:     csr_value = (int'(debug_warp) < WARPS && depth[debug_warp] != 4'd0)
                                             ? top_call[debug_warp] : '0;
        CSR_DEBUG_RETURNED[7:2]: csr_value = (int'(debug_warp) < WARPS && depth[debug_warp] != 4'd0)
                                             ? top_returned[debug_warp] : '0;
        default:                 csr_value = '0;
      endcase

      // -----------------------------------------------------------------------
      // Frame store write of the beat taken last cycle
      // -----------------------------------------------------------------------

      if (write_valid) begin
        frame_bank[write_bank][write_frame] = write_data;
        if (write_bank == 2'd3)
          frame_written[write_frame] = 1'b1;
      end
      write_valid = 1'b0;

      // -----------------------------------------------------------------------
      // Call intake
      // -----------------------------------------------------------------------

      header_valid = take_header && !drop;
      header_warp  = new_warp;
      header_mask  = new_mask;
      header_pc    = new_pc;
      header_frame = new_frame;

      if (take_header) begin
        beat      = 3'd1;
        call_drop = drop;
        if (!drop) begin
          frame_free[new_frame]           = 1'b0;
          frame_written[new_frame]        = 1'b0;
          buffer_state[alloc_pointer]     = BUFFER_FILLING;
          buffer_warp[alloc_pointer]      = new_warp;
          buffer_frame[alloc_pointer]     = new_frame;
          buffer_remaining[alloc_pointer] = new_mask;
          call_buffer                     = alloc_pointer;
          call_frame                      = new_frame;
          alloc_pointer                   = !alloc_pointer;
        end
      end else if (take_beat) begin
        if (!call_drop) begin
          if (beat == 3'd1 || beat == 3'd2) begin
            for (int lane = 0; lane < 16; lane++)
              buffer_index[call_buffer][lane + (beat == 3'd2 ? 16 : 0)] = call_data[16*lane +: 16];
            if (beat == 3'd2)
              buffer_state[call_buffer] = BUFFER_READY;
          end else begin
            write_valid = 1'b1;
            write_bank  = 2'(beat - 3'd3);
            write_frame = call_frame;
            write_data  = call_data;
          end
        end
        beat = (beat == 3'd6) ? 3'd0 : beat + 3'd1;
      end

      // -----------------------------------------------------------------------
      // Record and issue
      // -----------------------------------------------------------------------

      if (load_issue) begin
        issue_reg_valid  = 1'b1;
        issue_reg_warp   = queue_warp[0];
        issue_reg_mask   = queue_mask[0];
        issue_reg_frame  = queue_frame[0];
        issue_reg_record = queue_bad[0] ? '0 : record;
        for (int entry = 0; entry < QDEPTH - 1; entry++) begin
          queue_warp[entry]  = queue_warp[entry + 1];
          queue_mask[entry]  = queue_mask[entry + 1];
          queue_frame[entry] = queue_frame[entry + 1];
          queue_bad[entry]   = queue_bad[entry + 1];
        end
        if (queue_count > 0)
          queue_count--;
        if (skid_count > 0) begin
          for (int entry = 0; entry < QDEPTH - 1; entry++)
            skid_data[entry] = skid_data[entry + 1];
          skid_count--;
        end
      end else if (issue_taken) begin
        issue_reg_valid = 1'b0;
      end

      if (response_to_skid) begin
        if (skid_count < QDEPTH) begin
          skid_data[skid_count] = response_data;
          skid_count++;
        end else begin
          if (initialised) $error("csu_model_slice: response skid overflow");
        end
      end
      response_valid = rec_rsp_valid;
      response_data  = rec_rsp_data;

      // -----------------------------------------------------------------------
      // Grouper
      // -----------------------------------------------------------------------

      if (form) begin
        buffer_remaining[group_pointer] = remaining & ~group_mask;
        if (queue_count < QDEPTH) begin
          queue_warp[queue_count]  = buffer_warp[group_pointer];
          queue_mask[queue_count]  = group_mask;
          queue_frame[queue_count] = buffer_frame[group_pointer];
          queue_bad[queue_count]   = group_bad;
          queue_count++;
        end else begin
          if (initialised) $error("csu_model_slice: in-order queue overflow");
        end
        group_valid = 1'b1;
        group_index = lead_index[9:0];
        if (buffer_remaining[group_pointer] == '0) begin
          buffer_state[group_pointer] = BUFFER_FREE;
          group_pointer               = !group_pointer;
        end
      end else if (group_leaving) begin
        group_valid = 1'b0;
      end

      credits = credits - int'(form) + int'(load_issue);

      // -----------------------------------------------------------------------
      // Frame return: output FIFO, credits, sequencer
      // -----------------------------------------------------------------------

      if (frame_taken) begin
        for (int entry = 0; entry < OUTQ - 1; entry++) begin
          fifo_data[entry] = fifo_data[entry + 1];
          fifo_last[entry] = fifo_last[entry + 1];
        end
        fifo_count--;
      end
      if (read_valid) begin
        if (fifo_count < OUTQ) begin
          fifo_data[fifo_count] = read_data;
          fifo_last[fifo_count] = read_last;
          fifo_count++;
        end else begin
          if (initialised) $error("csu_model_slice: frame output FIFO overflow");
        end
      end
      out_credits = out_credits - int'(issue_slot) + int'(frame_taken);

      read_valid = issue_slot;
      read_data  = slot_data;
      read_last  = slot == 3'd4;
      if (issue_slot) begin
        if (slot == 3'd4) begin
          frame_free[popq_frame[0]] = 1'b1;
          for (int entry = 0; entry < POPQ - 1; entry++) begin
            popq_warp[entry]  = popq_warp[entry + 1];
            popq_mask[entry]  = popq_mask[entry + 1];
            popq_pc[entry]    = popq_pc[entry + 1];
            popq_frame[entry] = popq_frame[entry + 1];
          end
          popq_count--;
          slot = 3'd0;
        end else begin
          slot = slot + 3'd1;
        end
      end

      // -----------------------------------------------------------------------
      // Stack: spill drain, merge, pop, push
      // -----------------------------------------------------------------------

      if (spill_write) begin
        stack_memory[spill_address] = spill_data;
        spill_valid                 = 1'b0;
      end

      if (merge_keep)
        top_returned[pop_warp] = merged;

      if (merge_pop) begin
        if (popq_count < POPQ) begin
          popq_warp[popq_count]  = pop_warp;
          popq_mask[popq_count]  = top_call[pop_warp];
          popq_pc[popq_count]    = top_pc[pop_warp];
          popq_frame[popq_count] = top_frame[pop_warp];
          popq_count++;
        end else begin
          if (initialised) $error("csu_model_slice: pop queue overflow");
        end
        for (int lane = 0; lane < LANES; lane++)
          if (top_call[pop_warp][lane])
            lane_depth[pop_warp][lane] = lane_depth[pop_warp][lane] - 4'd1;
        if (!cancel) begin
          depth[pop_warp] = depth[pop_warp] - 4'd1;
          if (refill) begin
            top_call[pop_warp]     = refill_value[31:0];
            top_returned[pop_warp] = refill_value[63:32];
            top_pc[pop_warp]       = refill_value[95:64];
            top_frame[pop_warp]    = refill_value[101:96];
          end
        end
      end

      if (push_valid) begin
        if (spill_now) begin
          spill_valid   = 1'b1;
          spill_address = spill_address_new;
          spill_data    = spill_value;
        end
        if (!cancel)
          depth[push_warp] = depth[push_warp] + 4'd1;
        for (int lane = 0; lane < LANES; lane++)
          if (push_mask[lane])
            lane_depth[push_warp][lane] = lane_depth[push_warp][lane] + 4'd1;
        top_call[push_warp]     = push_mask;
        top_returned[push_warp] = '0;
        top_pc[push_warp]       = push_pc;
        top_frame[push_warp]    = push_frame;
      end

      // -----------------------------------------------------------------------
      // Registers
      // -----------------------------------------------------------------------

      error_set                = '0;
      error_set[ERR_RET_LANE]  = error_lane;
      error_set[ERR_RET_EMPTY] = error_empty;
      error_set[ERR_RET_WARP]  = error_warp;
      error_set[ERR_BAD_CALL]  = take_header && drop;
      error_set[ERR_BAD_INDEX] = form && group_bad;
      error_clear = (csr_access && csr_write_q && csr_addr_q[7:2] == CSR_ERR_STATUS[7:2]) ? csr_wdata_q[4:0] : '0;
      // Every error of the cycle counts, so up to three can add at once
      error_events = 32'(int'(error_set[0]) + int'(error_set[1]) + int'(error_set[2]) +
                         int'(error_set[3]) + int'(error_set[4]));

      error_status  = (error_status & ~error_clear) | error_set;
      error_count   = error_count + error_events;
      count_calls   = count_calls + 32'(take_header && !drop);
      count_groups  = count_groups + 32'(issue_taken);
      count_returns = count_returns + 32'(return_valid);
      count_pops    = count_pops + 32'(merge_pop);
      count_refused = count_refused + 32'(refused);
      if (csr_access && csr_write_q && csr_addr_q[7:2] == CSR_DEBUG_WARP[7:2])
        debug_warp = csr_wdata_q[4:0];
      csr_ack_q   = csr_access;
      csr_rdata_q = (csr_access && !csr_write_q) ? csr_value : '0;
      csr_done_q  = csr_req_q && (csr_done_q || csr_access);
      csr_req_q   = csr_req;

      // -----------------------------------------------------------------------
      // Flops computed from the end-of-cycle state
      // -----------------------------------------------------------------------

      // Both readies stay low in the first cycle after reset, as the slice reset requires
      ready_q = !reset_seen &&
                (beat != 3'd0 ||
                 (frame_free != '0 &&
                  (buffer_state[0] == BUFFER_FREE || buffer_state[1] == BUFFER_FREE) &&
                  !spill_valid));
      ret_ready_q = !reset_seen && popq_count + int'(take_return) < POPQ;
      for (int warp = 0; warp < 32; warp++)
        refuse_q[warp] = (warp < WARPS) ? depth[warp] == 4'd8 : 1'b0;

      return_valid = take_return;
      return_warp  = ret_warp;
      return_mask  = ret_mask;
      reset_seen   = 1'b0;
    end

    csr_write_q = csr_write;
    csr_addr_q  = csr_addr;
    csr_wdata_q = csr_wdata;

    // -------------------------------------------------------------------------
    // Outputs
    // -------------------------------------------------------------------------

    ready_out           <= ready_q;
    header_expected_out <= beat == 3'd0;
    refuse_out          <= refuse_q;
    ret_ready           <= ret_ready_q;
    issue_valid         <= issue_reg_valid;
    issue_warp          <= issue_reg_warp;
    issue_mask          <= issue_reg_mask;
    issue_frame         <= issue_reg_frame;
    issue_pc            <= issue_reg_record[31:0];
    issue_arg           <= issue_reg_record[95:32];
    issue_flags         <= issue_reg_record[127:96];
    frame_valid         <= fifo_count != 0;
    frame_data          <= fifo_data[0];
    frame_last          <= fifo_last[0];
    rec_req_valid       <= group_valid;
    rec_req_index       <= group_index;
    csr_ack             <= csr_ack_q;
    csr_rdata           <= csr_rdata_q;
  end

  // The warp decode against the presented header is the one combinational
  // input-to-output path of the slice.
  assign call_ready = ready_out && !(call_valid && header_expected_out && refuse_out[call_data[4:0]]);
  assign scan_out   = '0;

endmodule

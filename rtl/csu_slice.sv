// =============================================================================
// csu_slice.sv : one scheduler quadrant's call slice
// =============================================================================

module csu_slice
  import csu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Scan
  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // The chains are stitched after synthesis, which connects scan_in.
  input  logic [3:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]            scan_out,

  // Call channel
  input  logic                  call_valid,
  output logic                  call_ready,
  input  logic [BEAT_W-1:0]     call_data,

  // Return channel
  input  logic                  ret_valid,
  output logic                  ret_ready,
  input  logic [WARP_W-1:0]     ret_warp,
  input  logic [LANES-1:0]      ret_mask,

  // Issue channel
  output logic                  issue_valid,
  input  logic                  issue_ready,
  output logic [WARP_W-1:0]     issue_warp,
  output logic [LANES-1:0]      issue_mask,
  output logic [FRAME_W-1:0]    issue_frame,
  output logic [31:0]           issue_pc,
  output logic [63:0]           issue_arg,
  output logic [31:0]           issue_flags,

  // Frame return channel
  output logic                  frame_valid,
  input  logic                  frame_ready,
  output logic [BEAT_W-1:0]     frame_data,
  output logic                  frame_last,

  // Record request and response
  output logic                  rec_req_valid,
  input  logic                  rec_req_ready,
  output logic [RECNUM_W-1:0]   rec_req_index,
  input  logic                  rec_rsp_valid,
  input  logic [RECORD_W-1:0]   rec_rsp_data,

  // Register bus
  input  logic                  csr_req,
  input  logic                  csr_write,
  input  logic [7:0]            csr_addr,
  input  logic [31:0]           csr_wdata,
  output logic [31:0]           csr_rdata,
  output logic                  csr_ack
);

  // Call intake to stack, allocator and grouper
  logic [31:0]                     refuse;
  logic                            spill_full_d;
  logic                            frame_free_d;
  logic                            alloc_valid;
  logic [FRAME_W-1:0]              alloc_frame;
  logic                            push_valid;
  logic [WARP_W-1:0]               push_warp;
  logic [LANES-1:0]                push_mask;
  logic [31:0]                     push_pc;
  logic [FRAME_W-1:0]              push_frame;

  // Index buffers
  logic [1:0]                      buffer_ready;
  logic [1:0]                      buffer_fill;
  logic [1:0][LANES*INDEX_W-1:0]   buffer_index;
  logic [1:0][WARP_W-1:0]          buffer_warp;
  logic [1:0][LANES-1:0]           buffer_mask;
  logic [1:0][FRAME_W-1:0]         buffer_frame;
  logic                            buffer_done;
  logic                            current_buffer;

  // Grouper to issue
  logic                            credit_avail;
  logic                            group_formed;
  logic [WARP_W-1:0]               group_warp;
  logic [LANES-1:0]                group_mask;
  logic [FRAME_W-1:0]              group_frame;
  logic                            group_bad;

  // Frame path
  logic                            wr_valid;
  logic [1:0]                      wr_bank;
  logic [FRAME_W-1:0]              wr_frame;
  logic [BEAT_W-1:0]               wr_data;
  logic                            rd_valid;
  logic [1:0]                      rd_bank;
  logic [FRAME_W-1:0]              rd_frame;
  logic [BEAT_W-1:0]               rd_data;
  logic [FRAMES-1:0]               frame_written;
  logic                            free_valid;
  logic [FRAME_W-1:0]              free_frame;
  logic [FRAME_W:0]                free_count;

  // Stack to frame return
  logic                            pop_valid;
  logic [WARP_W-1:0]               pop_warp;
  logic [LANES-1:0]                pop_mask;
  logic [31:0]                     pop_pc;
  logic [FRAME_W-1:0]              pop_frame;
  logic [2:0]                      popq_count_d;

  // Events and debug
  logic                            ev_call;
  logic                            ev_bad_call;
  logic                            ev_refused;
  logic                            ev_bad_index;
  logic                            ev_group;
  logic                            ev_return;
  logic                            ev_pop;
  logic                            ev_err_lane;
  logic                            ev_err_empty;
  logic                            ev_err_warp;
  logic [WARP_W-1:0]               debug_warp;
  logic [DEPTH_W-1:0]              debug_depth;
  logic [LANES-1:0]                debug_call;
  logic [LANES-1:0]                debug_returned;

  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Call side
  // ---------------------------------------------------------------------------

  csu_call_intake u_intake (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .call_valid     (call_valid),
    .call_ready     (call_ready),
    .call_data      (call_data),
    .refuse         (refuse),
    .spill_full_d   (spill_full_d),
    .frame_free_d   (frame_free_d),
    .alloc_frame    (alloc_frame),
    .alloc_valid    (alloc_valid),
    .buffer_done    (buffer_done),
    .current_buffer (current_buffer),
    .buffer_ready   (buffer_ready),
    .buffer_fill    (buffer_fill),
    .buffer_index   (buffer_index),
    .buffer_warp    (buffer_warp),
    .buffer_mask    (buffer_mask),
    .buffer_frame   (buffer_frame),
    .push_valid     (push_valid),
    .push_warp      (push_warp),
    .push_mask      (push_mask),
    .push_pc        (push_pc),
    .push_frame     (push_frame),
    .wr_valid       (wr_valid),
    .wr_bank        (wr_bank),
    .wr_frame       (wr_frame),
    .wr_data        (wr_data),
    .ev_call        (ev_call),
    .ev_bad_call    (ev_bad_call),
    .ev_refused     (ev_refused)
  );

  csu_frame_alloc u_alloc (
    .clk            (clk),
    .rst_n          (rst_n),
    .alloc_valid    (alloc_valid),
    .alloc_frame    (alloc_frame),
    .frame_free_d   (frame_free_d),
    .free_valid     (free_valid),
    .free_frame     (free_frame),
    .wr_valid       (wr_valid),
    .wr_bank        (wr_bank),
    .wr_frame       (wr_frame),
    .frame_written  (frame_written),
    .free_count     (free_count)
  );

  csu_grouper u_grouper (
    .clk            (clk),
    .rst_n          (rst_n),
    .buffer_ready   (buffer_ready),
    .buffer_fill    (buffer_fill),
    .buffer_index   (buffer_index),
    .buffer_warp    (buffer_warp),
    .buffer_mask    (buffer_mask),
    .buffer_frame   (buffer_frame),
    .buffer_done    (buffer_done),
    .current_buffer (current_buffer),
    .credit_avail   (credit_avail),
    .group_formed   (group_formed),
    .group_warp     (group_warp),
    .group_mask     (group_mask),
    .group_frame    (group_frame),
    .group_bad      (group_bad),
    .rec_req_valid  (rec_req_valid),
    .rec_req_ready  (rec_req_ready),
    .rec_req_index  (rec_req_index),
    .ev_bad_index   (ev_bad_index)
  );

  csu_issue u_issue (
    .clk            (clk),
    .rst_n          (rst_n),
    .group_formed   (group_formed),
    .group_warp     (group_warp),
    .group_mask     (group_mask),
    .group_frame    (group_frame),
    .group_bad      (group_bad),
    .credit_avail   (credit_avail),
    .rec_rsp_valid  (rec_rsp_valid),
    .rec_rsp_data   (rec_rsp_data),
    .issue_valid    (issue_valid),
    .issue_ready    (issue_ready),
    .issue_warp     (issue_warp),
    .issue_mask     (issue_mask),
    .issue_frame    (issue_frame),
    .issue_pc       (issue_pc),
    .issue_arg      (issue_arg),
    .issue_flags    (issue_flags),
    .ev_group       (ev_group)
  );

  // ---------------------------------------------------------------------------
  // Stack side
  // ---------------------------------------------------------------------------

  csu_stack u_stack (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .ret_valid      (ret_valid),
    .ret_warp       (ret_warp),
    .ret_mask       (ret_mask),
    .ret_ready      (ret_ready),
    .push_valid     (push_valid),
    .push_warp      (push_warp),
    .push_mask      (push_mask),
    .push_pc        (push_pc),
    .push_frame     (push_frame),
    .refuse         (refuse),
    .spill_full_d   (spill_full_d),
    .pop_valid      (pop_valid),
    .pop_warp       (pop_warp),
    .pop_mask       (pop_mask),
    .pop_pc         (pop_pc),
    .pop_frame      (pop_frame),
    .popq_count_d   (popq_count_d),
    .ev_return      (ev_return),
    .ev_pop         (ev_pop),
    .ev_err_lane    (ev_err_lane),
    .ev_err_empty   (ev_err_empty),
    .ev_err_warp    (ev_err_warp),
    .debug_warp     (debug_warp),
    .debug_depth    (debug_depth),
    .debug_call     (debug_call),
    .debug_returned (debug_returned)
  );

  csu_frame_store u_frame_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .wr_valid       (wr_valid),
    .wr_bank        (wr_bank),
    .wr_frame       (wr_frame),
    .wr_data        (wr_data),
    .rd_valid       (rd_valid),
    .rd_bank        (rd_bank),
    .rd_frame       (rd_frame),
    .rd_data        (rd_data)
  );

  csu_frame_out u_frame_out (
    .clk            (clk),
    .rst_n          (rst_n),
    .pop_valid      (pop_valid),
    .pop_warp       (pop_warp),
    .pop_mask       (pop_mask),
    .pop_pc         (pop_pc),
    .pop_frame      (pop_frame),
    .popq_count_d   (popq_count_d),
    .frame_written  (frame_written),
    .free_valid     (free_valid),
    .free_frame     (free_frame),
    .wr_valid       (wr_valid),
    .wr_bank        (wr_bank),
    .rd_valid       (rd_valid),
    .rd_bank        (rd_bank),
    .rd_frame       (rd_frame),
    .rd_data        (rd_data),
    .frame_valid    (frame_valid),
    .frame_ready    (frame_ready),
    .frame_data     (frame_data),
    .frame_last     (frame_last)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  csu_slice_csr u_csr (
    .clk            (clk),
    .rst_n          (rst_n),
    .csr_req        (csr_req),
    .csr_write      (csr_write),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_rdata      (csr_rdata),
    .csr_ack        (csr_ack),
    .ev_call        (ev_call),
    .ev_group       (ev_group),
    .ev_return      (ev_return),
    .ev_pop         (ev_pop),
    .ev_refused     (ev_refused),
    .ev_err_lane    (ev_err_lane),
    .ev_err_empty   (ev_err_empty),
    .ev_err_warp    (ev_err_warp),
    .ev_bad_call    (ev_bad_call),
    .ev_bad_index   (ev_bad_index),
    .free_count     (free_count),
    .debug_warp     (debug_warp),
    .debug_depth    (debug_depth),
    .debug_call     (debug_call),
    .debug_returned (debug_returned)
  );

endmodule

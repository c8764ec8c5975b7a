// =============================================================================
// csu_issue.sv : record credits, in-order queue and issue register
// =============================================================================

module csu_issue
  import csu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Groups from the grouper
  input  logic                  group_formed,
  input  logic [WARP_W-1:0]     group_warp,
  input  logic [LANES-1:0]      group_mask,
  input  logic [FRAME_W-1:0]    group_frame,
  input  logic                  group_bad,
  output logic                  credit_avail,

  // Record response
  input  logic                  rec_rsp_valid,
  input  logic [RECORD_W-1:0]   rec_rsp_data,

  // Issue channel
  output logic                  issue_valid,
  input  logic                  issue_ready,
  output logic [WARP_W-1:0]     issue_warp,
  output logic [LANES-1:0]      issue_mask,
  output logic [FRAME_W-1:0]    issue_frame,
  output logic [31:0]           issue_pc,
  output logic [63:0]           issue_arg,
  output logic [31:0]           issue_flags,

  output logic                  ev_group
);

  localparam int PTR_W = $clog2(QDEPTH);
  localparam int CNT_W = $clog2(QDEPTH + 1);

  typedef struct packed {
    logic [WARP_W-1:0]   warp;
    logic [LANES-1:0]    mask;
    logic [FRAME_W-1:0]  frame;
    logic                bad;
  } group_t;

  logic [CNT_W-1:0]               credits_q;

  group_t [QDEPTH-1:0]            queue_q;
  logic [PTR_W-1:0]               queue_head_q;
  logic [PTR_W-1:0]               queue_tail_q;

  logic                           response_valid_q;
  logic [RECORD_W-1:0]            response_q;

  logic [QDEPTH-1:0][RECORD_W-1:0] skid_q;
  logic [PTR_W-1:0]               skid_head_q;
  logic [PTR_W-1:0]               skid_tail_q;
  logic [CNT_W-1:0]               skid_count_q;

  logic                           issue_valid_q;
  logic [WARP_W-1:0]              issue_warp_q;
  logic [LANES-1:0]               issue_mask_q;
  logic [FRAME_W-1:0]             issue_frame_q;
  logic [RECORD_W-1:0]            issue_record_q;

  logic                           skid_busy;
  logic                           take;
  logic                           skid_push;
  logic                           skid_pop;
  logic [RECORD_W-1:0]            skid_head;
  logic [RECORD_W-1:0]            record;
  group_t                         head;

  function automatic logic [PTR_W-1:0] next_ptr(input logic [PTR_W-1:0] ptr);
    return (ptr == PTR_W'(QDEPTH - 1)) ? '0 : ptr + PTR_W'(1);
  endfunction

  // ---------------------------------------------------------------------------
  // Issue register load
  // ---------------------------------------------------------------------------

  assign skid_busy = (skid_count_q != '0);
  assign take      = (~issue_valid_q | issue_ready) & (skid_busy | response_valid_q);
  assign skid_pop  = take & skid_busy;
  assign skid_push = response_valid_q & ~(take & ~skid_busy);

  // Six-entry arrays are read through an explicit select, so that a pointer
  // value of 6 or 7 reads zero and not an undefined word.
  always_comb begin
    skid_head = '0;
    head      = '0;
    for (int i = 0; i < QDEPTH; i++) begin
      if (skid_head_q == PTR_W'(i)) begin
        skid_head = skid_q[i];
      end
      if (queue_head_q == PTR_W'(i)) begin
        head = queue_q[i];
      end
    end
  end

  assign record = skid_busy ? skid_head : response_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid_q <= 1'b0;
    end else if (take) begin
      issue_valid_q <= 1'b1;
    end else if (issue_ready) begin
      issue_valid_q <= 1'b0;
    end
  end

  // A group with a bad index goes out with an all-zero record.
  always_ff @(posedge clk) begin
    if (take) begin
      issue_warp_q   <= head.warp;
      issue_mask_q   <= head.mask;
      issue_frame_q  <= head.frame;
      issue_record_q <= head.bad ? '0 : record;
    end
  end

  assign issue_valid = issue_valid_q;
  assign issue_warp  = issue_warp_q;
  assign issue_mask  = issue_mask_q;
  assign issue_frame = issue_frame_q;
  assign issue_pc    = issue_record_q[31:0];
  assign issue_arg   = issue_record_q[95:32];
  assign issue_flags = issue_record_q[127:96];
  assign ev_group    = issue_valid_q & issue_ready;

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= CNT_W'(QDEPTH);
    end else begin
      credits_q <= credits_q - CNT_W'(group_formed) + CNT_W'(take);
    end
  end

  assign credit_avail = (credits_q != '0);

  // ---------------------------------------------------------------------------
  // In-order queue
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head_q <= '0;
      queue_tail_q <= '0;
    end else begin
      if (group_formed) begin
        queue_tail_q <= next_ptr(queue_tail_q);
      end
      if (take) begin
        queue_head_q <= next_ptr(queue_head_q);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (group_formed) begin
      queue_q[queue_tail_q] <= '{warp: group_warp, mask: group_mask, frame: group_frame, bad: group_bad};
    end
  end

  // ---------------------------------------------------------------------------
  // Response register and skid
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid_q <= 1'b0;
    end else begin
      response_valid_q <= rec_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_q <= rec_rsp_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_head_q  <= '0;
      skid_tail_q  <= '0;
      skid_count_q <= '0;
    end else begin
      if (skid_push) begin
        skid_tail_q <= next_ptr(skid_tail_q);
      end
      if (skid_pop) begin
        skid_head_q <= next_ptr(skid_head_q);
      end
      skid_count_q <= skid_count_q + CNT_W'(skid_push) - CNT_W'(skid_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid_q[skid_tail_q] <= response_q;
    end
  end

endmodule

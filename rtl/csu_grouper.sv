// =============================================================================
// csu_grouper.sv : one group of equal-index lanes per cycle
// =============================================================================

module csu_grouper
  import csu_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // Index buffers
  input  logic [1:0]                     buffer_ready,
  input  logic [1:0]                     buffer_fill,
  input  logic [1:0][LANES*INDEX_W-1:0]  buffer_index,
  input  logic [1:0][WARP_W-1:0]         buffer_warp,
  input  logic [1:0][LANES-1:0]          buffer_mask,
  input  logic [1:0][FRAME_W-1:0]        buffer_frame,
  output logic                           buffer_done,
  output logic                           current_buffer,

  // In-order queue and credits
  input  logic                           credit_avail,
  output logic                           group_formed,
  output logic [WARP_W-1:0]              group_warp,
  output logic [LANES-1:0]               group_mask,
  output logic [FRAME_W-1:0]             group_frame,
  output logic                           group_bad,

  // Record request
  output logic                           rec_req_valid,
  input  logic                           rec_req_ready,
  output logic [RECNUM_W-1:0]            rec_req_index,

  output logic                           ev_bad_index
);

  logic                           current_q;
  logic [1:0][LANES-1:0]          remaining_q;
  logic                           group_valid_q;
  logic [RECNUM_W-1:0]            group_index_q;

  logic [LANES-1:0][INDEX_W-1:0]  index;
  logic [LANES-1:0]               remaining;
  logic [LANES-1:0]               leader;
  logic [LANES-1:0]               row;
  logic [LANES-1:0]               remaining_next;
  logic [INDEX_W-1:0]             leader_index;
  logic                           last;
  logic                           form;

  assign index     = buffer_index[current_q];
  assign remaining = remaining_q[current_q];

  // ---------------------------------------------------------------------------
  // Leader find
  // ---------------------------------------------------------------------------

  // Each lane checks all lanes below it in one reduction, so the find is a
  // tree and not a ripple chain.
  for (genvar i = 0; i < LANES; i++) begin : g_leader
    localparam logic [LANES-1:0] BELOW = (LANES'(1) << i) - LANES'(1);
    assign leader[i] = remaining[i] & ~|(remaining & BELOW);
  end

  // ---------------------------------------------------------------------------
  // Leader index
  // ---------------------------------------------------------------------------

  always_comb begin
    leader_index = '0;
    for (int b = 0; b < INDEX_W; b++) begin
      for (int i = 0; i < LANES; i++) begin
        leader_index[b] = leader_index[b] | (leader[i] & index[i][b]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Compare and mask clear
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < LANES; i++) begin : g_row
    assign row[i] = (index[i] == leader_index);
  end

  assign remaining_next = remaining & ~row;
  assign last           = ~|remaining_next;

  // ---------------------------------------------------------------------------
  // Group formation
  // ---------------------------------------------------------------------------

  assign form = buffer_ready[current_q] & credit_avail & (~group_valid_q | rec_req_ready);

  assign group_formed = form;
  assign group_warp   = buffer_warp[current_q];
  assign group_mask   = remaining & row;
  assign group_frame  = buffer_frame[current_q];
  assign group_bad    = |leader_index[INDEX_W-1:RECNUM_W];
  assign ev_bad_index = form & group_bad;

  assign buffer_done    = form & last;
  assign current_buffer = current_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_q     <= 1'b0;
      group_valid_q <= 1'b0;
    end else begin
      if (form && last) begin
        current_q <= ~current_q;
      end
      if (form) begin
        group_valid_q <= 1'b1;
      end else if (rec_req_ready) begin
        group_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (form) begin
      group_index_q <= leader_index[RECNUM_W-1:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Remaining masks
  // ---------------------------------------------------------------------------

  // A buffer's mask is loaded from its call context as the last index beat
  // is written, so the loop never sees the input pins.
  for (genvar b = 0; b < 2; b++) begin : g_remaining
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        remaining_q[b] <= '0;
      end else if (buffer_fill[b]) begin
        remaining_q[b] <= buffer_mask[b];
      end else if (form && current_q == 1'(b)) begin
        remaining_q[b] <= remaining_next;
      end
    end
  end

  assign rec_req_valid = group_valid_q;
  assign rec_req_index = group_index_q;

endmodule

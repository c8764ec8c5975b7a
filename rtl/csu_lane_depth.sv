// =============================================================================
// csu_lane_depth.sv : per-lane call depth counters and return check
// =============================================================================

module csu_lane_depth
  import csu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Push of a new level
  input  logic [WARPS-1:0]         push_hot,
  input  logic [LANES-1:0]         push_mask,

  // Merge and pop
  input  logic [WARPS-1:0]         merge_hot,
  input  logic                     pop,
  input  logic [LANES-1:0]         pop_mask,

  // Return lane check
  input  logic [WARPS-1:0]         check_hot,
  input  logic [DEPTH_W-1:0]       check_depth,
  input  logic [LANES-1:0]         check_mask,
  output logic                     check_fail
);

  logic [WARPS-1:0][LANES-1:0][DEPTH_W-1:0]  count_q;
  logic [WARPS-1:0]                          count_enable;
  logic [WARPS-1:0]                          count_clk;
  logic [LANES-1:0][DEPTH_W-1:0]             count_select;
  logic [LANES-1:0]                          below;

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  // The pop decision arrives last, so both outcomes are formed first and
  // pop only picks between them at the flop input.
  for (genvar w = 0; w < WARPS; w++) begin : g_warp
    logic [LANES-1:0][DEPTH_W-1:0] count_hold;
    logic [LANES-1:0][DEPTH_W-1:0] count_popped;
    logic [LANES-1:0][DEPTH_W-1:0] count_d;
    logic [LANES-1:0][DEPTH_W-1:0] counter_q;

    always_comb begin
      for (int l = 0; l < LANES; l++) begin
        count_hold[l]   = count_q[w][l] + DEPTH_W'(push_hot[w] & push_mask[l]);
        count_popped[l] = count_hold[l] - DEPTH_W'(pop_mask[l]);
      end
    end

    assign count_d = (pop && merge_hot[w]) ? count_popped : count_hold;

    assign count_enable[w] = push_hot[w] | merge_hot[w] | ~rst_n;

    csu_clock_gate u_gate (
      .clk         (clk),
      .enable      (count_enable[w]),
      .test_enable (scan_en),
      .gated_clk   (count_clk[w])
    );

    always_ff @(posedge count_clk[w]) begin
      if (!rst_n) begin
        counter_q <= '0;
      end else begin
        counter_q <= count_d;
      end
    end

    assign count_q[w] = counter_q;
  end

  // ---------------------------------------------------------------------------
  // Return lane check
  // ---------------------------------------------------------------------------

  always_comb begin
    count_select = '0;
    for (int w = 0; w < WARPS; w++) begin
      count_select = count_select | (count_q[w] & {(LANES*DEPTH_W){check_hot[w]}});
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign below[l] = (count_select[l] < check_depth);
  end

  assign check_fail = |(check_mask & below);

endmodule

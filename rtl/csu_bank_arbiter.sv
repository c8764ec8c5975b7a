// =============================================================================
// csu_bank_arbiter.sv : round-robin grant for one record bank
// =============================================================================

module csu_bank_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [4:0] request,
  output logic [4:0] grant
);

  // Requesters 0 to 3 are the slices, 4 is the fill buffer
  localparam int REQUESTERS = 5;

  logic [2:0]  pointer_q;
  logic [2:0]  winner;
  logic        found;
  logic [15:0] doubled;

  // ---------------------------------------------------------------------------
  // First requester from the pointer on
  // ---------------------------------------------------------------------------

  // Two copies of the requests make the wrap a plain offset
  assign doubled = {6'd0, request, request};

  always_comb begin
    found  = 1'b0;
    winner = 3'd0;
    for (int offset = 0; offset < REQUESTERS; offset++) begin
      logic [3:0] candidate;
      candidate = {1'b0, pointer_q} + 4'(offset);
      if (!found && doubled[candidate]) begin
        found  = 1'b1;
        winner = (candidate >= 4'(REQUESTERS)) ? 3'(candidate - 4'(REQUESTERS)) : candidate[2:0];
      end
    end
  end

  always_comb begin
    grant = 5'd0;
    if (found) begin
      grant[winner] = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Pointer moves past the winner
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_q <= 3'd0;
    end else if (found) begin
      pointer_q <= (winner == 3'd4) ? 3'd0 : winner + 3'd1;
    end
  end

endmodule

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

  logic [2:0] pointer_q;
  logic [2:0] winner;
  logic       found;

  // ---------------------------------------------------------------------------
  // First requester from the pointer on
  // ---------------------------------------------------------------------------

  always_comb begin
    found  = 1'b0;
    winner = 3'd0;
    for (int offset = 0; offset < REQUESTERS; offset++) begin
      int candidate;
      candidate = int'(pointer_q) + offset;
      if (candidate >= REQUESTERS) begin
        candidate = candidate - REQUESTERS;
      end
      if (!found && request[candidate]) begin
        found  = 1'b1;
        winner = 3'(candidate);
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

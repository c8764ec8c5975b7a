// =============================================================================
// csu_reset_sync.sv : two-flop reset synchronizer, pin sampled as data
// =============================================================================

module csu_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  // The pin is sampled as data rather than used as an asynchronous reset,
  // so both flops remain ordinary scan flops. Reset assertion therefore
  // needs two running clock edges to reach rst_n_out.
  logic meta;
  logic stable;

  always_ff @(posedge clk) begin
    meta   <= rst_n_in;
    stable <= meta;
  end

  assign rst_n_out = stable;

endmodule

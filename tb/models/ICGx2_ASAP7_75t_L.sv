// =============================================================================
// ICGx2_ASAP7_75t_L.sv : behavioural model of the integrated clock gate
// =============================================================================

module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  // Latch is transparent while CLK is low and closes on the rising edge
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

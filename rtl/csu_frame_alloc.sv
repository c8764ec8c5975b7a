// =============================================================================
// csu_frame_alloc.sv : free map and frame-written bits
// =============================================================================

module csu_frame_alloc
  import csu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Allocation
  input  logic                  alloc_valid,
  output logic [FRAME_W-1:0]    alloc_frame,
  output logic                  frame_free_d,

  // Release from the frame return sequencer
  input  logic                  free_valid,
  input  logic [FRAME_W-1:0]    free_frame,

  // Frame write register
  input  logic                  wr_valid,
  input  logic [1:0]            wr_bank,
  input  logic [FRAME_W-1:0]    wr_frame,

  output logic [FRAMES-1:0]     frame_written,
  output logic [FRAME_W:0]      free_count
);

  logic [FRAMES-1:0]  free_q;
  logic [FRAMES-1:0]  written_q;
  logic [FRAME_W:0]   free_count_q;

  logic [FRAMES-1:0]  free_d;
  logic [FRAMES-1:0]  written_d;

  // ---------------------------------------------------------------------------
  // Lowest free frame
  // ---------------------------------------------------------------------------

  always_comb begin
    alloc_frame = '0;
    for (int f = FRAMES - 1; f >= 0; f--) begin
      if (free_q[f]) begin
        alloc_frame = FRAME_W'(f);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Free map and written bits
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int f = 0; f < FRAMES; f++) begin
      free_d[f]    = free_q[f];
      written_d[f] = written_q[f];
      if (alloc_valid && alloc_frame == FRAME_W'(f)) begin
        free_d[f]    = 1'b0;
        written_d[f] = 1'b0;
      end
      if (free_valid && free_frame == FRAME_W'(f)) begin
        free_d[f] = 1'b1;
      end
      if (wr_valid && wr_bank == 2'd3 && wr_frame == FRAME_W'(f)) begin
        written_d[f] = 1'b1;
      end
    end
  end

  assign frame_free_d = |free_d;

  // The count mirrors the map for the FREE_FRAMES register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q       <= '1;
      written_q    <= '0;
      free_count_q <= (FRAME_W + 1)'(FRAMES);
    end else begin
      free_q       <= free_d;
      written_q    <= written_d;
      free_count_q <= free_count_q - (FRAME_W + 1)'(alloc_valid) + (FRAME_W + 1)'(free_valid);
    end
  end

  assign frame_written = written_q;
  assign free_count    = free_count_q;

endmodule

// =============================================================================
// csu_frame_store.sv : four frame banks with one port each
// =============================================================================

module csu_frame_store
  import csu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Write from the call intake
  input  logic                 wr_valid,
  input  logic [1:0]           wr_bank,
  input  logic [FRAME_W-1:0]   wr_frame,
  input  logic [BEAT_W-1:0]    wr_data,

  // Read from the frame return
  input  logic                 rd_valid,
  input  logic [1:0]           rd_bank,
  input  logic [FRAME_W-1:0]   rd_frame,
  output logic [BEAT_W-1:0]    rd_data
);

  localparam int BANKS = 4;

  logic [BANKS-1:0]               bank_write;
  logic [BANKS-1:0]               bank_read;
  logic [BANKS-1:0][BEAT_W-1:0]   bank_rdata;
  logic [1:0]                     rd_bank_q;

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  // A write wins the bank port. The frame return never reads the bank being
  // written, so the read is only masked here and not replayed.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [FRAME_W-1:0] addr;

    assign bank_write[b] = wr_valid & (wr_bank == 2'(b));
    assign bank_read[b]  = rd_valid & (rd_bank == 2'(b)) & ~bank_write[b];
    assign addr          = bank_write[b] ? wr_frame : rd_frame;

    csu_sram_64x256 u_bank (
      .clk   (clk),
      .ce    (bank_write[b] | bank_read[b]),
      .we    (bank_write[b]),
      .addr  (addr),
      .wdata (wr_data),
      .rdata (bank_rdata[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_bank_q <= '0;
    end else if (rd_valid) begin
      rd_bank_q <= rd_bank;
    end
  end

  assign rd_data = bank_rdata[rd_bank_q];

endmodule

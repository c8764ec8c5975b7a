// =============================================================================
// csu_csr_bus.sv : register bus decode and top registers
// =============================================================================

module csu_csr_bus
  import csu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // From the register port
  input  logic             bus_req,
  input  logic             bus_write,
  input  logic [11:0]      bus_addr,
  input  logic [31:0]      bus_wdata,
  output logic             bus_ack,
  output logic [31:0]      bus_rdata,

  // Slice register windows
  output logic [3:0]       csr_req,
  output logic             csr_write,
  output logic [7:0]       csr_addr,
  output logic [31:0]      csr_wdata,
  input  logic [3:0]       csr_ack,
  input  logic [3:0][31:0] csr_rdata,

  // Counter events
  input  logic             ev_fill,
  input  logic [2:0]       ev_reads
);

  // ---------------------------------------------------------------------------
  // Window decode
  // ---------------------------------------------------------------------------

  logic [3:0] window;
  logic       top_select;

  assign window    = bus_addr[11:8];
  assign csr_write = bus_write;
  assign csr_addr  = bus_addr[7:0];
  assign csr_wdata = bus_wdata;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      csr_req[s] = bus_req & (window == 4'(s + 1));
    end
  end

  // Window 0 is the top registers, windows 5 to 15 are unmapped
  assign top_select = bus_req & ((window == 4'd0) | (window > 4'd4));

  // ---------------------------------------------------------------------------
  // Top registers
  // ---------------------------------------------------------------------------

  logic        top_ack_q;
  logic [31:0] top_rdata_q;
  logic [31:0] scratch_q;
  logic [31:0] fill_count_q;
  logic [31:0] read_count_q;
  logic [4:0][31:0] read_plus;
  logic        top_access;
  logic [5:0]  word;
  logic [31:0] read_value;

  assign top_access = top_select & ~top_ack_q;
  assign word       = bus_addr[7:2];

  always_comb begin
    read_value = 32'd0;
    if (window == 4'd0) begin
      case (word)
        TOP_ID[7:2]:         read_value = CSU_ID;
        TOP_SCRATCH[7:2]:    read_value = scratch_q;
        TOP_FILL_COUNT[7:2]: read_value = fill_count_q;
        TOP_READ_COUNT[7:2]: read_value = read_count_q;
        TOP_CONFIG[7:2]:     read_value = 32'(WARPS);
        default:             read_value = 32'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_ack_q   <= 1'b0;
      top_rdata_q <= 32'd0;
    end else begin
      top_ack_q   <= top_access;
      top_rdata_q <= (top_access && !bus_write) ? read_value : 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch_q <= 32'd0;
    end else if (top_access && bus_write && (window == 4'd0) && (word == TOP_SCRATCH[7:2])) begin
      scratch_q <= bus_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Record counters
  // ---------------------------------------------------------------------------

  // The grants arrive late in the cycle, so they only select among sums formed
  // from the count alone.
  for (genvar step = 0; step < 5; step++) begin : g_read_plus
    assign read_plus[step] = read_count_q + 32'(step);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_count_q <= 32'd0;
      read_count_q <= 32'd0;
    end else begin
      if (ev_fill) begin
        fill_count_q <= fill_count_q + 32'd1;
      end
      read_count_q <= read_plus[ev_reads];
    end
  end

  // ---------------------------------------------------------------------------
  // Answer of the addressed target
  // ---------------------------------------------------------------------------

  always_comb begin
    bus_ack   = top_ack_q;
    bus_rdata = top_rdata_q;
    for (int s = 0; s < 4; s++) begin
      if (window == 4'(s + 1)) begin
        bus_ack   = csr_ack[s];
        bus_rdata = csr_rdata[s];
      end
    end
  end

endmodule

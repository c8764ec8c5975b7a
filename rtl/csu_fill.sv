// =============================================================================
// csu_fill.sv : two-entry record fill buffer
// =============================================================================

module csu_fill
  import csu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                fill_valid,
  output logic                fill_ready,
  input  logic [RECNUM_W-1:0] fill_addr,
  input  logic [RECORD_W-1:0] fill_data,

  output logic                head_valid,
  output logic [RECNUM_W-1:0] head_addr,
  output logic [RECORD_W-1:0] head_data,
  input  logic                head_granted
);

  // ---------------------------------------------------------------------------
  // Buffer state
  // ---------------------------------------------------------------------------

  logic                valid_q  [2];
  logic [RECNUM_W-1:0] addr_q   [2];
  logic [RECORD_W-1:0] data_q   [2];
  logic                ready_q;

  logic                push;
  logic                pop;
  logic [1:0]          count;
  logic [1:0]          count_d;

  assign push       = fill_valid & ready_q;
  assign pop        = head_granted & valid_q[0];
  assign count      = {1'b0, valid_q[0]} + {1'b0, valid_q[1]};
  assign count_d    = count + {1'b0, push} - {1'b0, pop};

  assign fill_ready = ready_q;
  assign head_valid = valid_q[0];
  assign head_addr  = addr_q[0];
  assign head_data  = data_q[0];

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q[0] <= 1'b0;
      valid_q[1] <= 1'b0;
      ready_q    <= 1'b0;
    end else begin
      valid_q[0] <= (count_d != 2'd0);
      valid_q[1] <= (count_d == 2'd2);
      ready_q    <= (count_d != 2'd2);
    end
  end

  // ---------------------------------------------------------------------------
  // Data, head at entry 0
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (pop) begin
      if (valid_q[1]) begin
        addr_q[0] <= addr_q[1];
        data_q[0] <= data_q[1];
      end else if (push) begin
        addr_q[0] <= fill_addr;
        data_q[0] <= fill_data;
      end
    end else if (push && !valid_q[0]) begin
      addr_q[0] <= fill_addr;
      data_q[0] <= fill_data;
    end

    if (push && valid_q[0] && !pop) begin
      addr_q[1] <= fill_addr;
      data_q[1] <= fill_data;
    end
  end

endmodule

// =============================================================================
// csu_record_store.sv : record banks, request buffers and responses
// =============================================================================

module csu_record_store
  import csu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Slice requests and responses
  input  logic [3:0]               req_valid,
  output logic [3:0]               req_ready,
  input  logic [3:0][RECNUM_W-1:0] req_index,
  output logic [3:0]               rsp_valid,
  output logic [3:0][RECORD_W-1:0] rsp_data,

  // Fill buffer head
  input  logic                     fill_valid,
  input  logic [RECNUM_W-1:0]      fill_addr,
  input  logic [RECORD_W-1:0]      fill_data,
  output logic                     fill_granted,

  // Counter events
  output logic                     ev_fill,
  output logic [2:0]               ev_reads
);

  localparam int SLICES = 4;
  localparam int BANKS  = 4;
  localparam int WORD_W = RECNUM_W - 2;

  // ---------------------------------------------------------------------------
  // Slice request buffers, two entries each, head at entry 0
  // ---------------------------------------------------------------------------

  logic [SLICES-1:0]               head_valid;
  logic [SLICES-1:0]               second_valid;
  logic [SLICES-1:0][RECNUM_W-1:0] head_index;
  logic [SLICES-1:0][RECNUM_W-1:0] second_index;
  logic [SLICES-1:0]               ready_q;
  logic [SLICES-1:0]               granted;

  assign req_ready = ready_q;

  for (genvar s = 0; s < SLICES; s++) begin : g_buffer
    logic       push;
    logic       pop;
    logic [1:0] count;
    logic [1:0] count_d;

    assign push    = req_valid[s] & ready_q[s];
    assign pop     = granted[s];
    assign count   = {1'b0, head_valid[s]} + {1'b0, second_valid[s]};
    assign count_d = count + {1'b0, push} - {1'b0, pop};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid[s]   <= 1'b0;
        second_valid[s] <= 1'b0;
        ready_q[s]      <= 1'b0;
      end else begin
        head_valid[s]   <= (count_d != 2'd0);
        second_valid[s] <= (count_d == 2'd2);
        ready_q[s]      <= (count_d != 2'd2);
      end
    end

    always_ff @(posedge clk) begin
      if (pop) begin
        if (second_valid[s]) begin
          head_index[s] <= second_index[s];
        end else if (push) begin
          head_index[s] <= req_index[s];
        end
      end else if (push && !head_valid[s]) begin
        head_index[s] <= req_index[s];
      end

      if (push && head_valid[s] && !pop) begin
        second_index[s] <= req_index[s];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bank arbitration and access
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0][4:0]          grant;
  logic [BANKS-1:0][RECORD_W-1:0] bank_rdata;
  logic [BANKS-1:0]               bank_fill;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [4:0]        request;
    logic              ce;
    logic [WORD_W-1:0] addr;

    for (genvar s = 0; s < SLICES; s++) begin : g_request
      assign request[s] = head_valid[s] & (head_index[s][1:0] == 2'(b));
    end
    assign request[4] = fill_valid & (fill_addr[1:0] == 2'(b));

    csu_bank_arbiter u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request),
      .grant   (grant[b])
    );

    always_comb begin
      addr = fill_addr[RECNUM_W-1:2];
      for (int s = 0; s < SLICES; s++) begin
        if (grant[b][s]) begin
          addr = head_index[s][RECNUM_W-1:2];
        end
      end
    end

    assign ce           = |grant[b];
    assign bank_fill[b] = grant[b][4];

    csu_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (ce),
      .we    (grant[b][4]),
      .addr  (addr),
      .wdata (fill_data),
      .rdata (bank_rdata[b])
    );
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      granted[s] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        granted[s] = granted[s] | grant[b][s];
      end
    end
  end

  assign fill_granted = |bank_fill;
  assign ev_fill      = fill_granted;

  always_comb begin
    ev_reads = 3'd0;
    for (int s = 0; s < SLICES; s++) begin
      ev_reads = ev_reads + {2'd0, granted[s]};
    end
  end

  // ---------------------------------------------------------------------------
  // Read return, registered for each slice
  // ---------------------------------------------------------------------------

  logic [SLICES-1:0]       read_pending_q;
  logic [SLICES-1:0][1:0]  read_bank_q;
  logic [SLICES-1:0]       rsp_valid_q;

  for (genvar s = 0; s < SLICES; s++) begin : g_response
    logic [RECORD_W-1:0] rsp_data_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pending_q[s] <= 1'b0;
        rsp_valid_q[s]    <= 1'b0;
      end else begin
        read_pending_q[s] <= granted[s];
        rsp_valid_q[s]    <= read_pending_q[s];
      end
    end

    always_ff @(posedge clk) begin
      if (granted[s]) begin
        read_bank_q[s] <= head_index[s][1:0];
      end
      if (read_pending_q[s]) begin
        rsp_data_q <= bank_rdata[read_bank_q[s]];
      end
    end

    assign rsp_valid[s] = rsp_valid_q[s];
    assign rsp_data[s]  = rsp_data_q;
  end

endmodule

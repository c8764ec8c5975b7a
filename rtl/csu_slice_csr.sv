// =============================================================================
// csu_slice_csr.sv : slice counters, error status and debug reads
// =============================================================================

module csu_slice_csr
  import csu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Register bus
  input  logic                  csr_req,
  input  logic                  csr_write,
  /* verilator lint_off UNUSEDSIGNAL */
  // The widest writable register is 5 bits, and bits 1:0 of the byte address are ignored.
  input  logic [7:0]            csr_addr,
  input  logic [31:0]           csr_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]           csr_rdata,
  output logic                  csr_ack,

  // Events
  input  logic                  ev_call,
  input  logic                  ev_group,
  input  logic                  ev_return,
  input  logic                  ev_pop,
  input  logic                  ev_refused,
  input  logic                  ev_err_lane,
  input  logic                  ev_err_empty,
  input  logic                  ev_err_warp,
  input  logic                  ev_bad_call,
  input  logic                  ev_bad_index,

  // Status and debug
  input  logic [FRAME_W:0]      free_count,
  output logic [WARP_W-1:0]     debug_warp,
  input  logic [DEPTH_W-1:0]    debug_depth,
  input  logic [31:0]           debug_call,
  input  logic [31:0]           debug_returned
);

  localparam int ERR_BITS = 5;

  logic                   ack_q;
  logic                   req_q;
  logic                   done_q;
  logic                   write_q;
  logic [7:2]             addr_q;
  logic [ERR_BITS-1:0]    wdata_q;
  logic [31:0]            rdata_q;
  logic [31:0]            calls_q;
  logic [31:0]            groups_q;
  logic [31:0]            returns_q;
  logic [31:0]            pops_q;
  logic [31:0]            refused_q;
  logic [31:0]            err_count_q;
  logic [ERR_BITS-1:0]    err_status_q;
  logic [WARP_W-1:0]      debug_warp_q;

  logic                   access;
  logic                   read;
  logic                   write;
  logic [ERR_BITS-1:0]    err_set;
  logic [ERR_BITS-1:0]    err_clear;
  logic [1:0]             err_events;
  logic                   err_return;
  logic [3:0][31:0]       err_plus;
  logic [31:0]            read_value;

  // ---------------------------------------------------------------------------
  // Access
  // ---------------------------------------------------------------------------

  // Registers are decoded on word address bits 7:2.
  function automatic logic hit(input logic [7:2] addr, input logic [7:2] register);
    return addr == register;
  endfunction

  // The bus inputs are registered at the pins, as every port toward the top
  // is. A request is still high for a cycle after its acknowledge, so done_q
  // holds off a second access until the request has been seen low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q  <= 1'b0;
      done_q <= 1'b0;
    end else begin
      req_q  <= csr_req;
      done_q <= req_q & (done_q | access);
    end
  end

  always_ff @(posedge clk) begin
    write_q <= csr_write;
    addr_q  <= csr_addr[7:2];
    wdata_q <= csr_wdata[ERR_BITS-1:0];
  end

  assign access = req_q & ~done_q;
  assign read   = access & ~write_q;
  assign write  = access & write_q;

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  // The three return errors exclude each other, so at most three events a cycle.
  assign err_return = ev_err_lane | ev_err_empty | ev_err_warp;
  assign err_events = 2'(err_return) + 2'(ev_bad_call) + 2'(ev_bad_index);

  // Each event only selects between the held count and a sum formed from the
  // count alone, because the events arrive late in the cycle (the call and
  // issue handshakes, the return merge) and must not ripple through an adder.
  assign err_plus[0] = err_count_q;
  assign err_plus[1] = err_count_q + 32'd1;
  assign err_plus[2] = err_count_q + 32'd2;
  assign err_plus[3] = err_count_q + 32'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      calls_q     <= '0;
      groups_q    <= '0;
      returns_q   <= '0;
      pops_q      <= '0;
      refused_q   <= '0;
      err_count_q <= '0;
    end else begin
      if (ev_call) begin
        calls_q <= calls_q + 32'd1;
      end
      if (ev_group) begin
        groups_q <= groups_q + 32'd1;
      end
      if (ev_return) begin
        returns_q <= returns_q + 32'd1;
      end
      if (ev_pop) begin
        pops_q <= pops_q + 32'd1;
      end
      if (ev_refused) begin
        refused_q <= refused_q + 32'd1;
      end
      err_count_q <= err_plus[err_events];
    end
  end

  // ---------------------------------------------------------------------------
  // Error status and debug warp
  // ---------------------------------------------------------------------------

  assign err_set[ERR_RET_LANE]  = ev_err_lane;
  assign err_set[ERR_RET_EMPTY] = ev_err_empty;
  assign err_set[ERR_RET_WARP]  = ev_err_warp;
  assign err_set[ERR_BAD_CALL]  = ev_bad_call;
  assign err_set[ERR_BAD_INDEX] = ev_bad_index;

  assign err_clear = (write && hit(addr_q, CSR_ERR_STATUS[7:2])) ? wdata_q : '0;

  // A bit set by an event in the cycle of its clearing write stays set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_status_q <= '0;
      debug_warp_q <= '0;
    end else begin
      err_status_q <= (err_status_q & ~err_clear) | err_set;
      if (write && hit(addr_q, CSR_DEBUG_WARP[7:2])) begin
        debug_warp_q <= wdata_q[WARP_W-1:0];
      end
    end
  end

  assign debug_warp = debug_warp_q;

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  always_comb begin
    read_value = '0;
    if (hit(addr_q, CSR_CALLS[7:2])) begin
      read_value = calls_q;
    end
    if (hit(addr_q, CSR_GROUPS[7:2])) begin
      read_value = groups_q;
    end
    if (hit(addr_q, CSR_RETURNS[7:2])) begin
      read_value = returns_q;
    end
    if (hit(addr_q, CSR_POPS[7:2])) begin
      read_value = pops_q;
    end
    if (hit(addr_q, CSR_REFUSED[7:2])) begin
      read_value = refused_q;
    end
    if (hit(addr_q, CSR_ERR_STATUS[7:2])) begin
      read_value = 32'(err_status_q);
    end
    if (hit(addr_q, CSR_ERR_COUNT[7:2])) begin
      read_value = err_count_q;
    end
    if (hit(addr_q, CSR_FREE_FRAMES[7:2])) begin
      read_value = 32'(free_count);
    end
    if (hit(addr_q, CSR_DEBUG_WARP[7:2])) begin
      read_value = 32'(debug_warp_q);
    end
    if (hit(addr_q, CSR_DEBUG_DEPTH[7:2])) begin
      read_value = 32'(debug_depth);
    end
    if (hit(addr_q, CSR_DEBUG_CALL[7:2])) begin
      read_value = debug_call;
    end
    if (hit(addr_q, CSR_DEBUG_RETURNED[7:2])) begin
      read_value = debug_returned;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q   <= 1'b0;
      rdata_q <= '0;
    end else begin
      ack_q   <= access;
      rdata_q <= read ? read_value : '0;
    end
  end

  assign csr_ack   = ack_q;
  assign csr_rdata = rdata_q;

endmodule

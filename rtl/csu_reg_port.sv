// =============================================================================
// csu_reg_port.sv : four-phase register port across reg_clk and clk
// =============================================================================

module csu_reg_port (
  // Register clock side
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // Core clock side
  input  logic        clk,
  input  logic        bus_rst_n,
  input  logic        bus_hold_n,
  output logic        bus_req,
  output logic        bus_write,
  output logic [11:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata
);

  // ---------------------------------------------------------------------------
  // Register clock side
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    BUSY = 2'd1,
    DONE = 2'd2
  } port_state_t;

  port_state_t state_q;
  logic        request_q;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        hold_write_q;
  logic [11:0] hold_addr_q;
  logic [31:0] hold_wdata_q;
  logic        acknowledge_flag_q;
  logic        acknowledge_sync;
  logic [31:0] rdata_hold_q;

  csu_sync u_ack_sync (
    .clk (reg_clk),
    .d   (acknowledge_flag_q),
    .q   (acknowledge_sync)
  );

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      state_q   <= IDLE;
      request_q <= 1'b0;
      ack_q     <= 1'b0;
      rdata_q   <= 32'd0;
    end else begin
      case (state_q)
        IDLE: begin
          if (reg_req) begin
            request_q <= 1'b1;
            state_q   <= BUSY;
          end
        end
        BUSY: begin
          if (acknowledge_sync) begin
            rdata_q   <= rdata_hold_q;
            ack_q     <= 1'b1;
            request_q <= 1'b0;
            state_q   <= DONE;
          end
        end
        DONE: begin
          if (!reg_req && !acknowledge_sync) begin
            ack_q   <= 1'b0;
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Hold registers are data and are only loaded as a request is taken
  always_ff @(posedge reg_clk) begin
    if (reg_rst_n && (state_q == IDLE) && reg_req) begin
      hold_write_q <= reg_write;
      hold_addr_q  <= reg_addr;
      hold_wdata_q <= reg_wdata;
    end
  end

  assign reg_ack   = ack_q;
  assign reg_rdata = rdata_q;

  // ---------------------------------------------------------------------------
  // Core clock side
  // ---------------------------------------------------------------------------

  logic request_sync;
  logic bus_req_q;

  csu_sync u_request_sync (
    .clk (clk),
    .d   (request_q),
    .q   (request_sync)
  );

  // The request to the register bus is a flop, so that the far slices see it
  // from a register. While bus_hold_n is low (core reset, or the register-port
  // reset pin's copy on clk) it is withdrawn and held low. An access cut off by
  // the core reset is presented again once that reset ends; one cut off by the
  // register-port reset is not, since that reset clears the request flag.
  always_ff @(posedge clk) begin
    if (!bus_rst_n) begin
      bus_req_q          <= 1'b0;
      acknowledge_flag_q <= 1'b0;
      rdata_hold_q       <= 32'd0;
    end else begin
      if (bus_req_q && bus_ack) begin
        bus_req_q          <= 1'b0;
        acknowledge_flag_q <= 1'b1;
        rdata_hold_q       <= bus_rdata;
      end else if (bus_req_q && !bus_hold_n) begin
        bus_req_q <= 1'b0;
      end else if (!bus_req_q && request_sync && !acknowledge_flag_q && bus_hold_n) begin
        bus_req_q <= 1'b1;
      end
      if (!request_sync && !(bus_req_q && bus_ack)) begin
        acknowledge_flag_q <= 1'b0;
      end
    end
  end

  assign bus_req = bus_req_q;

  // Held reg_clk data, stable while the request flag is high
  assign bus_write = hold_write_q;
  assign bus_addr  = hold_addr_q;
  assign bus_wdata = hold_wdata_q;

endmodule

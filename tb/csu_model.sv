// =============================================================================
// csu_model.sv : reference model of the CSU top
// =============================================================================

// verilator lint_off BLKSEQ

module csu_model
  import csu_pkg::*;
(
  input  logic         clk,
  input  logic         reg_clk,
  input  logic         rst_n,
  input  logic         reg_rst_n,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0]  scan_out,

  input  logic         call_valid_q0,
  output logic         call_ready_q0,
  input  logic [255:0] call_data_q0,
  input  logic         ret_valid_q0,
  output logic         ret_ready_q0,
  input  logic [4:0]   ret_warp_q0,
  input  logic [31:0]  ret_mask_q0,
  output logic         issue_valid_q0,
  input  logic         issue_ready_q0,
  output logic [4:0]   issue_warp_q0,
  output logic [31:0]  issue_mask_q0,
  output logic [5:0]   issue_frame_q0,
  output logic [31:0]  issue_pc_q0,
  output logic [63:0]  issue_arg_q0,
  output logic [31:0]  issue_flags_q0,
  output logic         frame_valid_q0,
  input  logic         frame_ready_q0,
  output logic [255:0] frame_data_q0,
  output logic         frame_last_q0,

  input  logic         call_valid_q1,
  output logic         call_ready_q1,
  input  logic [255:0] call_data_q1,
  input  logic         ret_valid_q1,
  output logic         ret_ready_q1,
  input  logic [4:0]   ret_warp_q1,
  input  logic [31:0]  ret_mask_q1,
  output logic         issue_valid_q1,
  input  logic         issue_ready_q1,
  output logic [4:0]   issue_warp_q1,
  output logic [31:0]  issue_mask_q1,
  output logic [5:0]   issue_frame_q1,
  output logic [31:0]  issue_pc_q1,
  output logic [63:0]  issue_arg_q1,
  output logic [31:0]  issue_flags_q1,
  output logic         frame_valid_q1,
  input  logic         frame_ready_q1,
  output logic [255:0] frame_data_q1,
  output logic         frame_last_q1,

  input  logic         call_valid_q2,
  output logic         call_ready_q2,
  input  logic [255:0] call_data_q2,
  input  logic         ret_valid_q2,
  output logic         ret_ready_q2,
  input  logic [4:0]   ret_warp_q2,
  input  logic [31:0]  ret_mask_q2,
  output logic         issue_valid_q2,
  input  logic         issue_ready_q2,
  output logic [4:0]   issue_warp_q2,
  output logic [31:0]  issue_mask_q2,
  output logic [5:0]   issue_frame_q2,
  output logic [31:0]  issue_pc_q2,
  output logic [63:0]  issue_arg_q2,
  output logic [31:0]  issue_flags_q2,
  output logic         frame_valid_q2,
  input  logic         frame_ready_q2,
  output logic [255:0] frame_data_q2,
  output logic         frame_last_q2,

  input  logic         call_valid_q3,
  output logic         call_ready_q3,
  input  logic [255:0] call_data_q3,
  input  logic         ret_valid_q3,
  output logic         ret_ready_q3,
  input  logic [4:0]   ret_warp_q3,
  input  logic [31:0]  ret_mask_q3,
  output logic         issue_valid_q3,
  input  logic         issue_ready_q3,
  output logic [4:0]   issue_warp_q3,
  output logic [31:0]  issue_mask_q3,
  output logic [5:0]   issue_frame_q3,
  output logic [31:0]  issue_pc_q3,
  output logic [63:0]  issue_arg_q3,
  output logic [31:0]  issue_flags_q3,
  output logic         frame_valid_q3,
  input  logic         frame_ready_q3,
  output logic [255:0] frame_data_q3,
  output logic         frame_last_q3,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [9:0]   fill_addr,
  input  logic [127:0] fill_data,

  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata
);

  localparam int SLICES     = 4;
  localparam int REQUESTERS = SLICES + 1;
  localparam int FILL       = SLICES;

  // ---------------------------------------------------------------------------
  // Slice connections
  // ---------------------------------------------------------------------------

  logic         slice_rst_n;
  logic         call_valid    [SLICES];
  logic         call_ready    [SLICES];
  logic [255:0] call_data     [SLICES];
  logic         ret_valid     [SLICES];
  logic         ret_ready     [SLICES];
  logic [4:0]   ret_warp      [SLICES];
  logic [31:0]  ret_mask      [SLICES];
  logic         issue_valid   [SLICES];
  logic         issue_ready   [SLICES];
  logic [4:0]   issue_warp    [SLICES];
  logic [31:0]  issue_mask    [SLICES];
  logic [5:0]   issue_frame   [SLICES];
  logic [31:0]  issue_pc      [SLICES];
  logic [63:0]  issue_arg     [SLICES];
  logic [31:0]  issue_flags   [SLICES];
  logic         frame_valid   [SLICES];
  logic         frame_ready   [SLICES];
  logic [255:0] frame_data    [SLICES];
  logic         frame_last    [SLICES];
  logic         rec_req_valid [SLICES];
  logic         rec_req_ready [SLICES];
  logic [9:0]   rec_req_index [SLICES];
  logic         rec_rsp_valid [SLICES];
  logic [127:0] rec_rsp_data  [SLICES];
  logic         csr_req       [SLICES];
  logic [31:0]  csr_rdata     [SLICES];
  logic         csr_ack       [SLICES];
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0]   slice_scan_out[SLICES];
  // verilator lint_on UNUSEDSIGNAL

  // Register port crossing signals
  logic         reg_side_rst_out;
  logic         hold_write;
  logic [11:0]  hold_addr;
  logic [31:0]  hold_wdata;
  logic         request_flag;
  logic         ack_flag_out;
  logic [31:0]  read_hold_out;

  assign call_valid[0]  = call_valid_q0;
  assign call_data[0]   = call_data_q0;
  assign ret_valid[0]   = ret_valid_q0;
  assign ret_warp[0]    = ret_warp_q0;
  assign ret_mask[0]    = ret_mask_q0;
  assign issue_ready[0] = issue_ready_q0;
  assign frame_ready[0] = frame_ready_q0;
  assign call_valid[1]  = call_valid_q1;
  assign call_data[1]   = call_data_q1;
  assign ret_valid[1]   = ret_valid_q1;
  assign ret_warp[1]    = ret_warp_q1;
  assign ret_mask[1]    = ret_mask_q1;
  assign issue_ready[1] = issue_ready_q1;
  assign frame_ready[1] = frame_ready_q1;
  assign call_valid[2]  = call_valid_q2;
  assign call_data[2]   = call_data_q2;
  assign ret_valid[2]   = ret_valid_q2;
  assign ret_warp[2]    = ret_warp_q2;
  assign ret_mask[2]    = ret_mask_q2;
  assign issue_ready[2] = issue_ready_q2;
  assign frame_ready[2] = frame_ready_q2;
  assign call_valid[3]  = call_valid_q3;
  assign call_data[3]   = call_data_q3;
  assign ret_valid[3]   = ret_valid_q3;
  assign ret_warp[3]    = ret_warp_q3;
  assign ret_mask[3]    = ret_mask_q3;
  assign issue_ready[3] = issue_ready_q3;
  assign frame_ready[3] = frame_ready_q3;

  assign call_ready_q0  = call_ready[0];
  assign ret_ready_q0   = ret_ready[0];
  assign issue_valid_q0 = issue_valid[0];
  assign issue_warp_q0  = issue_warp[0];
  assign issue_mask_q0  = issue_mask[0];
  assign issue_frame_q0 = issue_frame[0];
  assign issue_pc_q0    = issue_pc[0];
  assign issue_arg_q0   = issue_arg[0];
  assign issue_flags_q0 = issue_flags[0];
  assign frame_valid_q0 = frame_valid[0];
  assign frame_data_q0  = frame_data[0];
  assign frame_last_q0  = frame_last[0];
  assign call_ready_q1  = call_ready[1];
  assign ret_ready_q1   = ret_ready[1];
  assign issue_valid_q1 = issue_valid[1];
  assign issue_warp_q1  = issue_warp[1];
  assign issue_mask_q1  = issue_mask[1];
  assign issue_frame_q1 = issue_frame[1];
  assign issue_pc_q1    = issue_pc[1];
  assign issue_arg_q1   = issue_arg[1];
  assign issue_flags_q1 = issue_flags[1];
  assign frame_valid_q1 = frame_valid[1];
  assign frame_data_q1  = frame_data[1];
  assign frame_last_q1  = frame_last[1];
  assign call_ready_q2  = call_ready[2];
  assign ret_ready_q2   = ret_ready[2];
  assign issue_valid_q2 = issue_valid[2];
  assign issue_warp_q2  = issue_warp[2];
  assign issue_mask_q2  = issue_mask[2];
  assign issue_frame_q2 = issue_frame[2];
  assign issue_pc_q2    = issue_pc[2];
  assign issue_arg_q2   = issue_arg[2];
  assign issue_flags_q2 = issue_flags[2];
  assign frame_valid_q2 = frame_valid[2];
  assign frame_data_q2  = frame_data[2];
  assign frame_last_q2  = frame_last[2];
  assign call_ready_q3  = call_ready[3];
  assign ret_ready_q3   = ret_ready[3];
  assign issue_valid_q3 = issue_valid[3];
  assign issue_warp_q3  = issue_warp[3];
  assign issue_mask_q3  = issue_mask[3];
  assign issue_frame_q3 = issue_frame[3];
  assign issue_pc_q3    = issue_pc[3];
  assign issue_arg_q3   = issue_arg[3];
  assign issue_flags_q3 = issue_flags[3];
  assign frame_valid_q3 = frame_valid[3];
  assign frame_data_q3  = frame_data[3];
  assign frame_last_q3  = frame_last[3];

  assign scan_out = '0;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    csu_model_slice u_slice (
      .clk           (clk),
      .rst_n         (slice_rst_n),
      .scan_en       (scan_en),
      .scan_in       (scan_in[4*s +: 4]),
      .scan_out      (slice_scan_out[s]),
      .call_valid    (call_valid[s]),
      .call_ready    (call_ready[s]),
      .call_data     (call_data[s]),
      .ret_valid     (ret_valid[s]),
      .ret_ready     (ret_ready[s]),
      .ret_warp      (ret_warp[s]),
      .ret_mask      (ret_mask[s]),
      .issue_valid   (issue_valid[s]),
      .issue_ready   (issue_ready[s]),
      .issue_warp    (issue_warp[s]),
      .issue_mask    (issue_mask[s]),
      .issue_frame   (issue_frame[s]),
      .issue_pc      (issue_pc[s]),
      .issue_arg     (issue_arg[s]),
      .issue_flags   (issue_flags[s]),
      .frame_valid   (frame_valid[s]),
      .frame_ready   (frame_ready[s]),
      .frame_data    (frame_data[s]),
      .frame_last    (frame_last[s]),
      .rec_req_valid (rec_req_valid[s]),
      .rec_req_ready (rec_req_ready[s]),
      .rec_req_index (rec_req_index[s]),
      .rec_rsp_valid (rec_rsp_valid[s]),
      .rec_rsp_data  (rec_rsp_data[s]),
      .csr_req       (csr_req[s]),
      .csr_write     (hold_write),
      .csr_addr      (hold_addr[7:0]),
      .csr_wdata     (hold_wdata),
      .csr_rdata     (csr_rdata[s]),
      .csr_ack       (csr_ack[s])
    );
  end

  // ---------------------------------------------------------------------------
  // Core clock domain
  // ---------------------------------------------------------------------------

  // Resets
  logic         core_sync_first;
  logic         core_rst_n;
  logic         slice_reset_n;
  logic         port_sync_first;
  logic         port_rst_n;
  logic         pin_sync_first;
  logic         pin_rst_n;

  // Request buffers, slices 0 to 3 and the fill path
  int unsigned  buffer_count [REQUESTERS];
  logic [9:0]   buffer_addr  [REQUESTERS][2];
  logic [127:0] buffer_data  [REQUESTERS][2];
  logic         buffer_ready [REQUESTERS];

  // Record banks and arbiters
  logic [127:0] record_bank  [4][256];
  int unsigned  pointer      [4];

  // Response pipeline, bank read and response register
  logic         read_valid    [SLICES];
  logic [127:0] read_data     [SLICES];
  logic         response_valid[SLICES];
  logic [127:0] response_data [SLICES];

  // Top registers
  logic [31:0]  scratch;
  logic [31:0]  fill_count;
  logic [31:0]  read_count;
  logic         local_ack;
  logic [31:0]  local_rdata;

  // Consistency errors count only once the model has been reset
  bit           initialised = 1'b0;

  // Register port, core side
  logic [1:0]   request_sync;
  logic         bus_request;
  logic         ack_flag;
  logic [31:0]  read_hold;

  always @(posedge clk) begin : core_update
    logic         core_reset;
    logic         port_reset;
    logic         slice_running;
    logic         pin_running;
    logic         bus_open;
    logic [2:0]   target;
    logic         target_ack;
    logic [31:0]  target_rdata;
    logic         local_request;
    logic         local_access;
    logic [31:0]  local_value;
    logic         synced_request;
    logic         presented;
    logic         requests  [REQUESTERS];
    logic [1:0]   want_bank [REQUESTERS];
    logic         granted   [REQUESTERS];
    logic         enter     [REQUESTERS];
    logic         grant_found;
    int unsigned  candidate;

    // Synchronizer outputs of this cycle, then the synchronizers shift
    core_reset      = core_rst_n !== 1'b1;
    port_reset      = port_rst_n !== 1'b1;
    slice_running   = slice_reset_n === 1'b1;
    pin_running     = pin_rst_n === 1'b1;
    synced_request  = request_sync[1];
    slice_reset_n   = core_rst_n;
    core_rst_n      = core_sync_first;
    core_sync_first = rst_n;
    port_rst_n      = port_sync_first;
    port_sync_first = reg_side_rst_out;
    pin_rst_n       = pin_sync_first;
    pin_sync_first  = reg_rst_n;
    request_sync    = {request_sync[0], request_flag};

    // Register bus target: 0 top registers, 1 to 4 slices, others unmapped
    target       = (hold_addr[11:8] >= 4'd1 && hold_addr[11:8] <= 4'd4) ? 3'(hold_addr[11:8]) : 3'd0;
    target_ack   = (target == 3'd0) ? local_ack   : csr_ack[2'(target - 3'd1)];
    target_rdata = (target == 3'd0) ? local_rdata : csr_rdata[2'(target - 3'd1)];
    presented    = bus_request;
    bus_open     = slice_running && pin_running;

    // -------------------------------------------------------------------------
    // Register port, core side (its own reset, not the core reset)
    // -------------------------------------------------------------------------

    // csr_req is a flop set one cycle after the synchronized request, so a slice
    // never sees a request in the cycle after its reset ends. The request is
    // also withdrawn and held off while the reg_rst_n pin's own copy on clk is
    // low, which comes ahead of the chained reset.
    if (port_reset) begin
      bus_request = 1'b0;
      ack_flag    = 1'b0;
      read_hold   = '0;
    end else begin
      if (presented && target_ack) begin
        bus_request = 1'b0;
        ack_flag    = 1'b1;
        read_hold   = target_rdata;
      end else if (presented && !bus_open) begin
        bus_request = 1'b0;
      end else if (!presented && synced_request && !ack_flag && bus_open) begin
        bus_request = 1'b1;
      end
      // An acknowledge wins over a request that has already dropped
      if (!synced_request && !(presented && target_ack))
        ack_flag = 1'b0;
    end

    // -------------------------------------------------------------------------
    // Record path and top registers
    // -------------------------------------------------------------------------

    if (core_reset) begin
      initialised = 1'b1;
      for (int r = 0; r < REQUESTERS; r++) begin
        buffer_count[r] = 0;
        buffer_ready[r] = 1'b0;
      end
      for (int b = 0; b < 4; b++)
        pointer[b] = 0;
      for (int s = 0; s < SLICES; s++) begin
        read_valid[s]     = 1'b0;
        response_valid[s] = 1'b0;
      end
      scratch     = '0;
      fill_count  = '0;
      read_count  = '0;
      local_ack   = 1'b0;
      local_rdata = '0;
    end else begin

      // Top register target and the unmapped response, both reset by the core reset
      local_request = presented && target == 3'd0;
      local_access  = local_request && !local_ack;
      local_value   = '0;
      if (hold_addr[11:8] == 4'd0) begin
        case (hold_addr[7:2])
          TOP_ID[7:2]:         local_value = CSU_ID;
          TOP_SCRATCH[7:2]:    local_value = scratch;
          TOP_FILL_COUNT[7:2]: local_value = fill_count;
          TOP_READ_COUNT[7:2]: local_value = read_count;
          TOP_CONFIG[7:2]:     local_value = 32'(WARPS);
          default:             local_value = '0;
        endcase
      end
      if (local_access && hold_write && hold_addr[11:8] == 4'd0 && hold_addr[7:2] == TOP_SCRATCH[7:2])
        scratch = hold_wdata;
      local_ack   = local_access;
      local_rdata = (local_access && !hold_write) ? local_value : '0;

      // Transfers into the request buffers
      for (int s = 0; s < SLICES; s++)
        enter[s] = rec_req_valid[s] && rec_req_ready[s];
      enter[FILL] = fill_valid && fill_ready;

      // Arbitration, one grant per bank
      for (int r = 0; r < REQUESTERS; r++) begin
        requests[r]  = buffer_count[r] > 0;
        want_bank[r] = buffer_addr[r][0][1:0];
        granted[r]   = 1'b0;
      end

      // The response register takes last cycle's bank read first
      for (int s = 0; s < SLICES; s++) begin
        response_valid[s] = read_valid[s];
        response_data[s]  = read_data[s];
        read_valid[s]     = 1'b0;
      end

      for (int b = 0; b < 4; b++) begin
        grant_found = 1'b0;
        for (int k = 0; k < REQUESTERS; k++) begin
          candidate = (pointer[b] + k) % REQUESTERS;
          // Count FILL_COUNT and READ_COUNT per grant, so several reads can add at once
          if (!grant_found && requests[candidate] && want_bank[candidate] == 2'(b)) begin
            grant_found        = 1'b1;
            granted[candidate] = 1'b1;
            pointer[b]         = (candidate + 1) % REQUESTERS;
            if (candidate == FILL) begin
              record_bank[b][buffer_addr[FILL][0][9:2]] = buffer_data[FILL][0];
              fill_count = fill_count + 32'd1;
            end else begin
              read_valid[candidate] = 1'b1;
              read_data[candidate]  = record_bank[b][buffer_addr[candidate][0][9:2]];
              read_count = read_count + 32'd1;
            end
          end
        end
      end

      // Buffers: the granted head leaves, then the transfer enters
      for (int r = 0; r < REQUESTERS; r++) begin
        if (granted[r]) begin
          buffer_addr[r][0] = buffer_addr[r][1];
          buffer_data[r][0] = buffer_data[r][1];
          buffer_count[r]--;
        end
        if (enter[r]) begin
          if (buffer_count[r] < 2) begin
            buffer_addr[r][buffer_count[r]] = (r == FILL) ? fill_addr : rec_req_index[r];
            buffer_data[r][buffer_count[r]] = fill_data;
            buffer_count[r]++;
          end else begin
            if (initialised) $error("csu_model: request buffer overflow");
          end
        end
        // Unlike the slice readies, these rise in the first cycle after the top's reset
        buffer_ready[r] = buffer_count[r] < 2;
      end
    end

    // -------------------------------------------------------------------------
    // Outputs
    // -------------------------------------------------------------------------

    slice_rst_n   <= slice_reset_n;
    ack_flag_out  <= ack_flag;
    read_hold_out <= read_hold;
    fill_ready    <= buffer_ready[FILL];
    for (int s = 0; s < SLICES; s++) begin
      rec_req_ready[s] <= buffer_ready[s];
      rec_rsp_valid[s] <= response_valid[s];
      rec_rsp_data[s]  <= response_data[s];
      csr_req[s]       <= bus_request && target == 3'(s + 1);
    end
  end

  // ---------------------------------------------------------------------------
  // Register clock domain
  // ---------------------------------------------------------------------------

  localparam logic [1:0] PORT_IDLE = 2'd0;
  localparam logic [1:0] PORT_BUSY = 2'd1;
  localparam logic [1:0] PORT_DONE = 2'd2;

  logic         reg_sync_first;
  logic         reg_side_rst_n;
  logic [1:0]   ack_sync;        // not reset, like the synchronizer wrapper
  logic [1:0]   port_state;
  logic         request_q;
  logic         reg_ack_q;
  logic [31:0]  reg_rdata_q;
  logic         hold_write_q;
  logic [11:0]  hold_addr_q;
  logic [31:0]  hold_wdata_q;

  always @(posedge reg_clk) begin : port_update
    logic reg_side_reset;
    logic synced_ack;

    reg_side_reset = reg_side_rst_n !== 1'b1;
    synced_ack     = ack_sync[1];
    reg_side_rst_n = reg_sync_first;
    reg_sync_first = reg_rst_n;
    ack_sync       = {ack_sync[0], ack_flag_out};

    if (reg_side_reset) begin
      port_state  = PORT_IDLE;
      request_q   = 1'b0;
      reg_ack_q   = 1'b0;
      reg_rdata_q = '0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (reg_req) begin
            hold_write_q = reg_write;
            hold_addr_q  = reg_addr;
            hold_wdata_q = reg_wdata;
            request_q    = 1'b1;
            port_state   = PORT_BUSY;
          end
        end
        PORT_BUSY: begin
          if (synced_ack) begin
            reg_rdata_q = read_hold_out;
            reg_ack_q   = 1'b1;
            request_q   = 1'b0;
            port_state  = PORT_DONE;
          end
        end
        default: begin
          if (!reg_req && !synced_ack) begin
            reg_ack_q  = 1'b0;
            port_state = PORT_IDLE;
          end
        end
      endcase
    end

    // The core side's reset synchronizer reads this copy, not reg_side_rst_n.
    // A clk edge in the same time step then samples the old value, as the
    // flop would, whichever of the two blocks runs first.
    reg_side_rst_out <= reg_side_rst_n;
    request_flag     <= request_q;
    hold_write       <= hold_write_q;
    hold_addr        <= hold_addr_q;
    hold_wdata       <= hold_wdata_q;
    reg_ack          <= reg_ack_q;
    reg_rdata        <= reg_rdata_q;
  end

endmodule

// =============================================================================
// csu_top.sv : CSU top with four slices and the record store
// =============================================================================

module csu_top
  import csu_pkg::*;
(
  input  logic           clk,
  input  logic           reg_clk,
  input  logic           rst_n,
  input  logic           reg_rst_n,

  // Scan
  input  logic           scan_en,
  // Chains 16 to 19 are the top's own and are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]    scan_out,

  // Quadrant 0
  input  logic           call_valid_q0,
  output logic           call_ready_q0,
  input  logic [255:0]   call_data_q0,
  input  logic           ret_valid_q0,
  output logic           ret_ready_q0,
  input  logic [4:0]     ret_warp_q0,
  input  logic [31:0]    ret_mask_q0,
  output logic           issue_valid_q0,
  input  logic           issue_ready_q0,
  output logic [4:0]     issue_warp_q0,
  output logic [31:0]    issue_mask_q0,
  output logic [5:0]     issue_frame_q0,
  output logic [31:0]    issue_pc_q0,
  output logic [63:0]    issue_arg_q0,
  output logic [31:0]    issue_flags_q0,
  output logic           frame_valid_q0,
  input  logic           frame_ready_q0,
  output logic [255:0]   frame_data_q0,
  output logic           frame_last_q0,

  // Quadrant 1
  input  logic           call_valid_q1,
  output logic           call_ready_q1,
  input  logic [255:0]   call_data_q1,
  input  logic           ret_valid_q1,
  output logic           ret_ready_q1,
  input  logic [4:0]     ret_warp_q1,
  input  logic [31:0]    ret_mask_q1,
  output logic           issue_valid_q1,
  input  logic           issue_ready_q1,
  output logic [4:0]     issue_warp_q1,
  output logic [31:0]    issue_mask_q1,
  output logic [5:0]     issue_frame_q1,
  output logic [31:0]    issue_pc_q1,
  output logic [63:0]    issue_arg_q1,
  output logic [31:0]    issue_flags_q1,
  output logic           frame_valid_q1,
  input  logic           frame_ready_q1,
  output logic [255:0]   frame_data_q1,
  output logic           frame_last_q1,

  // Quadrant 2
  input  logic           call_valid_q2,
  output logic           call_ready_q2,
  input  logic [255:0]   call_data_q2,
  input  logic           ret_valid_q2,
  output logic           ret_ready_q2,
  input  logic [4:0]     ret_warp_q2,
  input  logic [31:0]    ret_mask_q2,
  output logic           issue_valid_q2,
  input  logic           issue_ready_q2,
  output logic [4:0]     issue_warp_q2,
  output logic [31:0]    issue_mask_q2,
  output logic [5:0]     issue_frame_q2,
  output logic [31:0]    issue_pc_q2,
  output logic [63:0]    issue_arg_q2,
  output logic [31:0]    issue_flags_q2,
  output logic           frame_valid_q2,
  input  logic           frame_ready_q2,
  output logic [255:0]   frame_data_q2,
  output logic           frame_last_q2,

  // Quadrant 3
  input  logic           call_valid_q3,
  output logic           call_ready_q3,
  input  logic [255:0]   call_data_q3,
  input  logic           ret_valid_q3,
  output logic           ret_ready_q3,
  input  logic [4:0]     ret_warp_q3,
  input  logic [31:0]    ret_mask_q3,
  output logic           issue_valid_q3,
  input  logic           issue_ready_q3,
  output logic [4:0]     issue_warp_q3,
  output logic [31:0]    issue_mask_q3,
  output logic [5:0]     issue_frame_q3,
  output logic [31:0]    issue_pc_q3,
  output logic [63:0]    issue_arg_q3,
  output logic [31:0]    issue_flags_q3,
  output logic           frame_valid_q3,
  input  logic           frame_ready_q3,
  output logic [255:0]   frame_data_q3,
  output logic           frame_last_q3,

  // Record fill
  input  logic           fill_valid,
  output logic           fill_ready,
  input  logic [9:0]     fill_addr,
  input  logic [127:0]   fill_data,

  // Register port
  input  logic           reg_req,
  output logic           reg_ack,
  input  logic           reg_write,
  input  logic [11:0]    reg_addr,
  input  logic [31:0]    reg_wdata,
  output logic [31:0]    reg_rdata
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic       core_rst_n;
  logic       reg_side_rst_n;
  logic       bus_rst_n;
  logic       bus_pin_rst_n;
  logic [3:0] slice_rst_n_q;
  logic       bus_core_rst_n_q;

  csu_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  csu_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .rst_n_out (reg_side_rst_n)
  );

  // The register port's core side takes its reset from the reg_clk side's
  // synchronized reset, not from the pin, and follows it by two to three clk
  // edges. The reg_clk side's flops take that reset at the next reg_clk edge,
  // and three clk periods are shorter than one reg_clk period. So the core
  // side clears its acknowledge flag and held read data, which the reg_clk
  // side samples, only after that side's last edge out of reset, and the
  // reg_clk side clears its request flag, which the core side samples, when
  // the core side is already in reset. As the reset ends, both sides hold
  // their reset values until the reg_clk side takes a new request.
  csu_reset_sync u_bus_reset_sync (
    .clk       (clk),
    .rst_n_in  (reg_side_rst_n),
    .rst_n_out (bus_rst_n)
  );

  // The pin is also synchronized on clk. While that copy is low, the core
  // side withdraws its request to the register bus and holds it low, from the
  // first clk edges after power-up and whether or not reg_clk runs. It clears
  // nothing that the reg_clk side samples.
  csu_reset_sync u_bus_pin_sync (
    .clk       (clk),
    .rst_n_in  (reg_rst_n),
    .rst_n_out (bus_pin_rst_n)
  );

  // One stage per slice, placed beside it, plus a copy for the register bus.
  // These flops carry the reset itself and have none of their own.
  always_ff @(posedge clk) begin
    slice_rst_n_q    <= {4{core_rst_n}};
    bus_core_rst_n_q <= core_rst_n;
  end

  // ---------------------------------------------------------------------------
  // Slices
  // ---------------------------------------------------------------------------

  logic [3:0]                rec_req_valid;
  logic [3:0]                rec_req_ready;
  logic [3:0][RECNUM_W-1:0]  rec_req_index;
  logic [3:0]                rec_rsp_valid;
  logic [3:0][RECORD_W-1:0]  rec_rsp_data;
  logic [3:0]                csr_req;
  logic                      csr_write;
  logic [7:0]                csr_addr;
  logic [31:0]               csr_wdata;
  logic [3:0]                csr_ack;
  logic [3:0][31:0]          csr_rdata;

  csu_slice u_slice0 (
    .clk            (clk),
    .rst_n          (slice_rst_n_q[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .call_valid     (call_valid_q0),
    .call_ready     (call_ready_q0),
    .call_data      (call_data_q0),
    .ret_valid      (ret_valid_q0),
    .ret_ready      (ret_ready_q0),
    .ret_warp       (ret_warp_q0),
    .ret_mask       (ret_mask_q0),
    .issue_valid    (issue_valid_q0),
    .issue_ready    (issue_ready_q0),
    .issue_warp     (issue_warp_q0),
    .issue_mask     (issue_mask_q0),
    .issue_frame    (issue_frame_q0),
    .issue_pc       (issue_pc_q0),
    .issue_arg      (issue_arg_q0),
    .issue_flags    (issue_flags_q0),
    .frame_valid    (frame_valid_q0),
    .frame_ready    (frame_ready_q0),
    .frame_data     (frame_data_q0),
    .frame_last     (frame_last_q0),
    .rec_req_valid  (rec_req_valid[0]),
    .rec_req_ready  (rec_req_ready[0]),
    .rec_req_index  (rec_req_index[0]),
    .rec_rsp_valid  (rec_rsp_valid[0]),
    .rec_rsp_data   (rec_rsp_data[0]),
    .csr_req        (csr_req[0]),
    .csr_write      (csr_write),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_rdata      (csr_rdata[0]),
    .csr_ack        (csr_ack[0])
  );

  csu_slice u_slice1 (
    .clk            (clk),
    .rst_n          (slice_rst_n_q[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .call_valid     (call_valid_q1),
    .call_ready     (call_ready_q1),
    .call_data      (call_data_q1),
    .ret_valid      (ret_valid_q1),
    .ret_ready      (ret_ready_q1),
    .ret_warp       (ret_warp_q1),
    .ret_mask       (ret_mask_q1),
    .issue_valid    (issue_valid_q1),
    .issue_ready    (issue_ready_q1),
    .issue_warp     (issue_warp_q1),
    .issue_mask     (issue_mask_q1),
    .issue_frame    (issue_frame_q1),
    .issue_pc       (issue_pc_q1),
    .issue_arg      (issue_arg_q1),
    .issue_flags    (issue_flags_q1),
    .frame_valid    (frame_valid_q1),
    .frame_ready    (frame_ready_q1),
    .frame_data     (frame_data_q1),
    .frame_last     (frame_last_q1),
    .rec_req_valid  (rec_req_valid[1]),
    .rec_req_ready  (rec_req_ready[1]),
    .rec_req_index  (rec_req_index[1]),
    .rec_rsp_valid  (rec_rsp_valid[1]),
    .rec_rsp_data   (rec_rsp_data[1]),
    .csr_req        (csr_req[1]),
    .csr_write      (csr_write),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_rdata      (csr_rdata[1]),
    .csr_ack        (csr_ack[1])
  );

  csu_slice u_slice2 (
    .clk            (clk),
    .rst_n          (slice_rst_n_q[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .call_valid     (call_valid_q2),
    .call_ready     (call_ready_q2),
    .call_data      (call_data_q2),
    .ret_valid      (ret_valid_q2),
    .ret_ready      (ret_ready_q2),
    .ret_warp       (ret_warp_q2),
    .ret_mask       (ret_mask_q2),
    .issue_valid    (issue_valid_q2),
    .issue_ready    (issue_ready_q2),
    .issue_warp     (issue_warp_q2),
    .issue_mask     (issue_mask_q2),
    .issue_frame    (issue_frame_q2),
    .issue_pc       (issue_pc_q2),
    .issue_arg      (issue_arg_q2),
    .issue_flags    (issue_flags_q2),
    .frame_valid    (frame_valid_q2),
    .frame_ready    (frame_ready_q2),
    .frame_data     (frame_data_q2),
    .frame_last     (frame_last_q2),
    .rec_req_valid  (rec_req_valid[2]),
    .rec_req_ready  (rec_req_ready[2]),
    .rec_req_index  (rec_req_index[2]),
    .rec_rsp_valid  (rec_rsp_valid[2]),
    .rec_rsp_data   (rec_rsp_data[2]),
    .csr_req        (csr_req[2]),
    .csr_write      (csr_write),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_rdata      (csr_rdata[2]),
    .csr_ack        (csr_ack[2])
  );

  csu_slice u_slice3 (
    .clk            (clk),
    .rst_n          (slice_rst_n_q[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .call_valid     (call_valid_q3),
    .call_ready     (call_ready_q3),
    .call_data      (call_data_q3),
    .ret_valid      (ret_valid_q3),
    .ret_ready      (ret_ready_q3),
    .ret_warp       (ret_warp_q3),
    .ret_mask       (ret_mask_q3),
    .issue_valid    (issue_valid_q3),
    .issue_ready    (issue_ready_q3),
    .issue_warp     (issue_warp_q3),
    .issue_mask     (issue_mask_q3),
    .issue_frame    (issue_frame_q3),
    .issue_pc       (issue_pc_q3),
    .issue_arg      (issue_arg_q3),
    .issue_flags    (issue_flags_q3),
    .frame_valid    (frame_valid_q3),
    .frame_ready    (frame_ready_q3),
    .frame_data     (frame_data_q3),
    .frame_last     (frame_last_q3),
    .rec_req_valid  (rec_req_valid[3]),
    .rec_req_ready  (rec_req_ready[3]),
    .rec_req_index  (rec_req_index[3]),
    .rec_rsp_valid  (rec_rsp_valid[3]),
    .rec_rsp_data   (rec_rsp_data[3]),
    .csr_req        (csr_req[3]),
    .csr_write      (csr_write),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_rdata      (csr_rdata[3]),
    .csr_ack        (csr_ack[3])
  );

  // Top chains
  assign scan_out[19:16] = 4'd0;

  // ---------------------------------------------------------------------------
  // Record store and fill
  // ---------------------------------------------------------------------------

  logic                fill_head_valid;
  logic [RECNUM_W-1:0] fill_head_addr;
  logic [RECORD_W-1:0] fill_head_data;
  logic                fill_granted;
  logic                ev_fill;
  logic [2:0]          ev_reads;

  csu_fill u_fill (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .fill_addr    (fill_addr),
    .fill_data    (fill_data),
    .head_valid   (fill_head_valid),
    .head_addr    (fill_head_addr),
    .head_data    (fill_head_data),
    .head_granted (fill_granted)
  );

  csu_record_store u_record_store (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .req_valid    (rec_req_valid),
    .req_ready    (rec_req_ready),
    .req_index    (rec_req_index),
    .rsp_valid    (rec_rsp_valid),
    .rsp_data     (rec_rsp_data),
    .fill_valid   (fill_head_valid),
    .fill_addr    (fill_head_addr),
    .fill_data    (fill_head_data),
    .fill_granted (fill_granted),
    .ev_fill      (ev_fill),
    .ev_reads     (ev_reads)
  );

  // ---------------------------------------------------------------------------
  // Register port and bus
  // ---------------------------------------------------------------------------

  logic        bus_req;
  logic        bus_write;
  logic [11:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_ack;
  logic [31:0] bus_rdata;

  csu_reg_port u_reg_port (
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_side_rst_n),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .clk        (clk),
    .bus_rst_n  (bus_rst_n),
    .bus_hold_n (bus_core_rst_n_q & bus_pin_rst_n),
    .bus_req    (bus_req),
    .bus_write  (bus_write),
    .bus_addr   (bus_addr),
    .bus_wdata  (bus_wdata),
    .bus_ack    (bus_ack),
    .bus_rdata  (bus_rdata)
  );

  csu_csr_bus u_csr_bus (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .bus_req   (bus_req),
    .bus_write (bus_write),
    .bus_addr  (bus_addr),
    .bus_wdata (bus_wdata),
    .bus_ack   (bus_ack),
    .bus_rdata (bus_rdata),
    .csr_req   (csr_req),
    .csr_write (csr_write),
    .csr_addr  (csr_addr),
    .csr_wdata (csr_wdata),
    .csr_ack   (csr_ack),
    .csr_rdata (csr_rdata),
    .ev_fill   (ev_fill),
    .ev_reads  (ev_reads)
  );

endmodule

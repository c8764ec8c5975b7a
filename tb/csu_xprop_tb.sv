// =============================================================================
// csu_xprop_tb.sv : no unknown control output after reset
// =============================================================================

`timescale 1ns/1ps

module csu_xprop_tb;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic clk       = 1'b0;
  logic reg_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic reg_rst_n = 1'b0;

  always #0.625 clk = ~clk;
  always #5.000 reg_clk = ~reg_clk;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = 20'b0;
  wire  [19:0]  scan_out;

  logic [3:0]   call_valid = 4'b0;
  wire  [3:0]   call_ready;
  logic [255:0] call_data [4];
  logic [3:0]   ret_valid = 4'b0;
  wire  [3:0]   ret_ready;
  logic [4:0]   ret_warp [4];
  logic [31:0]  ret_mask [4];
  wire  [3:0]   issue_valid;
  logic [3:0]   issue_ready = 4'b0;
  wire  [4:0]   issue_warp [4];
  wire  [31:0]  issue_mask [4];
  wire  [5:0]   issue_frame [4];
  wire  [31:0]  issue_pc [4];
  wire  [63:0]  issue_arg [4];
  wire  [31:0]  issue_flags [4];
  wire  [3:0]   frame_valid;
  logic [3:0]   frame_ready = 4'b0;
  wire  [255:0] frame_data [4];
  wire  [3:0]   frame_last;

  logic         fill_valid = 1'b0;
  wire          fill_ready;
  logic [9:0]   fill_addr  = 'x;
  logic [127:0] fill_data  = 'x;
  logic         reg_req    = 1'b0;
  wire          reg_ack;
  logic         reg_write  = 'x;
  logic [11:0]  reg_addr   = 'x;
  logic [31:0]  reg_wdata  = 'x;
  wire  [31:0]  reg_rdata;

  // Data inputs stay unknown while their valid is low, so that any unknown
  // that leaks into control logic shows on a control output.
  initial begin
    for (int q = 0; q < 4; q++) begin
      call_data[q] = 'x;
      ret_warp[q]  = 'x;
      ret_mask[q]  = 'x;
    end
  end

  // ---------------------------------------------------------------------------
  // Device
  // ---------------------------------------------------------------------------

  csu_top dut (
    .clk            (clk),
    .reg_clk        (reg_clk),
    .rst_n          (rst_n),
    .reg_rst_n      (reg_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .call_valid_q0  (call_valid[0]),
    .call_ready_q0  (call_ready[0]),
    .call_data_q0   (call_data[0]),
    .ret_valid_q0   (ret_valid[0]),
    .ret_ready_q0   (ret_ready[0]),
    .ret_warp_q0    (ret_warp[0]),
    .ret_mask_q0    (ret_mask[0]),
    .issue_valid_q0 (issue_valid[0]),
    .issue_ready_q0 (issue_ready[0]),
    .issue_warp_q0  (issue_warp[0]),
    .issue_mask_q0  (issue_mask[0]),
    .issue_frame_q0 (issue_frame[0]),
    .issue_pc_q0    (issue_pc[0]),
    .issue_arg_q0   (issue_arg[0]),
    .issue_flags_q0 (issue_flags[0]),
    .frame_valid_q0 (frame_valid[0]),
    .frame_ready_q0 (frame_ready[0]),
    .frame_data_q0  (frame_data[0]),
    .frame_last_q0  (frame_last[0]),
    .call_valid_q1  (call_valid[1]),
    .call_ready_q1  (call_ready[1]),
    .call_data_q1   (call_data[1]),
    .ret_valid_q1   (ret_valid[1]),
    .ret_ready_q1   (ret_ready[1]),
    .ret_warp_q1    (ret_warp[1]),
    .ret_mask_q1    (ret_mask[1]),
    .issue_valid_q1 (issue_valid[1]),
    .issue_ready_q1 (issue_ready[1]),
    .issue_warp_q1  (issue_warp[1]),
    .issue_mask_q1  (issue_mask[1]),
    .issue_frame_q1 (issue_frame[1]),
    .issue_pc_q1    (issue_pc[1]),
    .issue_arg_q1   (issue_arg[1]),
    .issue_flags_q1 (issue_flags[1]),
    .frame_valid_q1 (frame_valid[1]),
    .frame_ready_q1 (frame_ready[1]),
    .frame_data_q1  (frame_data[1]),
    .frame_last_q1  (frame_last[1]),
    .call_valid_q2  (call_valid[2]),
    .call_ready_q2  (call_ready[2]),
    .call_data_q2   (call_data[2]),
    .ret_valid_q2   (ret_valid[2]),
    .ret_ready_q2   (ret_ready[2]),
    .ret_warp_q2    (ret_warp[2]),
    .ret_mask_q2    (ret_mask[2]),
    .issue_valid_q2 (issue_valid[2]),
    .issue_ready_q2 (issue_ready[2]),
    .issue_warp_q2  (issue_warp[2]),
    .issue_mask_q2  (issue_mask[2]),
    .issue_frame_q2 (issue_frame[2]),
    .issue_pc_q2    (issue_pc[2]),
    .issue_arg_q2   (issue_arg[2]),
    .issue_flags_q2 (issue_flags[2]),
    .frame_valid_q2 (frame_valid[2]),
    .frame_ready_q2 (frame_ready[2]),
    .frame_data_q2  (frame_data[2]),
    .frame_last_q2  (frame_last[2]),
    .call_valid_q3  (call_valid[3]),
    .call_ready_q3  (call_ready[3]),
    .call_data_q3   (call_data[3]),
    .ret_valid_q3   (ret_valid[3]),
    .ret_ready_q3   (ret_ready[3]),
    .ret_warp_q3    (ret_warp[3]),
    .ret_mask_q3    (ret_mask[3]),
    .issue_valid_q3 (issue_valid[3]),
    .issue_ready_q3 (issue_ready[3]),
    .issue_warp_q3  (issue_warp[3]),
    .issue_mask_q3  (issue_mask[3]),
    .issue_frame_q3 (issue_frame[3]),
    .issue_pc_q3    (issue_pc[3]),
    .issue_arg_q3   (issue_arg[3]),
    .issue_flags_q3 (issue_flags[3]),
    .frame_valid_q3 (frame_valid[3]),
    .frame_ready_q3 (frame_ready[3]),
    .frame_data_q3  (frame_data[3]),
    .frame_last_q3  (frame_last[3]),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_addr      (fill_addr),
    .fill_data      (fill_data),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  // ---------------------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------------------

  wire [17:0] control = {call_ready, ret_ready, issue_valid, frame_valid, fill_ready, reg_ack};

  int unknown_cycles = 0;
  int cycle          = 0;
  bit checking       = 1'b0;

  always @(negedge clk) begin
    cycle++;
    if (checking && $isunknown(control)) begin
      unknown_cycles++;
      if (unknown_cycles <= 5) begin
        $display("XPROP unknown control output in cycle %0d: call_ready %b ret_ready %b issue_valid %b frame_valid %b fill_ready %b reg_ack %b",
                 cycle, call_ready, ret_ready, issue_valid, frame_valid, fill_ready, reg_ack);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // Both resets are held for 4 register-port cycles, which covers the
  // synchronizers and the slice reset pipeline of both domains. Control
  // outputs are then checked for 200 core cycles with every valid input low
  // and every data input unknown.
  initial begin
    repeat (4) @(posedge reg_clk);
    @(negedge clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    repeat (8) @(posedge clk);
    checking = 1'b1;
    repeat (200) @(posedge clk);
    if (unknown_cycles == 0) begin
      $display("XPROP PASS: no unknown control output in 200 cycles after reset");
    end else begin
      $error("XPROP FAIL: %0d cycles with an unknown control output", unknown_cycles);
    end
    $finish;
  end

endmodule

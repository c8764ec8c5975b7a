// =============================================================================
// csu_scan_tb.sv : scan shift through every chain of a netlist
// =============================================================================

`timescale 1ns/10ps

module csu_scan_tb;

`ifdef CSU_SCAN_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif

  // Bits compared at the end of a failing chain when its output is matched
  // against every chain input at every offset
  localparam int WINDOW = 64;

  // ---------------------------------------------------------------------------
  // Clocks, resets and scan ports
  // ---------------------------------------------------------------------------

  logic clk       = 1'b0;
  logic reg_clk   = 1'b0;
  logic rst_n     = 1'b1;
  logic reg_rst_n = 1'b1;
  logic scan_en   = 1'b1;

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #5 clk     = ~clk;
  always #5 reg_clk = ~reg_clk;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

`ifdef CSU_SCAN_TOP

`define CSU_QUADRANT(q) \
    .call_valid_q``q     (1'b0), \
    .call_ready_q``q     (), \
    .call_data_q``q      ('0), \
    .ret_valid_q``q      (1'b0), \
    .ret_ready_q``q      (), \
    .ret_warp_q``q       ('0), \
    .ret_mask_q``q       ('0), \
    .issue_valid_q``q    (), \
    .issue_ready_q``q    (1'b0), \
    .issue_warp_q``q     (), \
    .issue_mask_q``q     (), \
    .issue_frame_q``q    (), \
    .issue_pc_q``q       (), \
    .issue_arg_q``q      (), \
    .issue_flags_q``q    (), \
    .frame_valid_q``q    (), \
    .frame_ready_q``q    (1'b0), \
    .frame_data_q``q     (), \
    .frame_last_q``q     (),

  csu_top dut (
    .clk                 (clk),
    .reg_clk             (reg_clk),
    .rst_n               (rst_n),
    .reg_rst_n           (reg_rst_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    `CSU_QUADRANT(0)
    `CSU_QUADRANT(1)
    `CSU_QUADRANT(2)
    `CSU_QUADRANT(3)
    .fill_valid          (1'b0),
    .fill_ready          (),
    .fill_addr           ('0),
    .fill_data           ('0),
    .reg_req             (1'b0),
    .reg_ack             (),
    .reg_write           (1'b0),
    .reg_addr            ('0),
    .reg_wdata           ('0),
    .reg_rdata           ()
  );

`undef CSU_QUADRANT

`else

  csu_slice dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .call_valid          (1'b0),
    .call_ready          (),
    .call_data           ('0),
    .ret_valid           (1'b0),
    .ret_ready           (),
    .ret_warp            ('0),
    .ret_mask            ('0),
    .issue_valid         (),
    .issue_ready         (1'b0),
    .issue_warp          (),
    .issue_mask          (),
    .issue_frame         (),
    .issue_pc            (),
    .issue_arg           (),
    .issue_flags         (),
    .frame_valid         (),
    .frame_ready         (1'b0),
    .frame_data          (),
    .frame_last          (),
    .rec_req_valid       (),
    .rec_req_ready       (1'b0),
    .rec_req_index       (),
    .rec_rsp_valid       (1'b0),
    .rec_rsp_data        ('0),
    .csr_req             (1'b0),
    .csr_write           (1'b0),
    .csr_addr            ('0),
    .csr_wdata           ('0),
    .csr_rdata           (),
    .csr_ack             ()
  );

`endif

  // ---------------------------------------------------------------------------
  // Chain lengths and inversion, from the netlist
  // ---------------------------------------------------------------------------

  int length [CHAINS];
  bit invert [CHAINS];
  int longest;

  initial begin
    int chains;
    int value;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $fatal(1, "SCAN FAIL: +chains must give %0d chains", CHAINS);
    end
    longest = 0;
    // Each plusarg is read into a plain variable first. Read straight into
    // length[chain], the simulator checked the element before it was written
    // once the loop had 20 turns.
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1) begin
        $fatal(1, "SCAN FAIL: no length for chain %0d", chain);
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $fatal(1, "SCAN FAIL: no inversion for chain %0d", chain);
      end
      invert[chain] = value[0];
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pattern
  // ---------------------------------------------------------------------------

  // Each chain gets its own 32-bit LFSR, so that a chain that delivers
  // another chain's data is told apart from one that is only shifted.
  logic [31:0] lfsr [CHAINS];

  function automatic logic [31:0] lfsr_next(logic [31:0] state);
    return state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
  endfunction

  // The bits of every chain are kept as one word a cycle. With one queue a
  // chain in an unpacked array, the simulator filed the pushes under the
  // wrong chains whenever CHAINS was not a power of two, so the top's 20
  // chains all failed while the slice's 4 passed.
  logic [CHAINS-1:0] loaded   [$];
  logic [CHAINS-1:0] unloaded [$];

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  // Inputs change on the falling edge and the outputs are sampled just
  // before it. A bit pushed at falling edge n reaches scan_out for the
  // sample at falling edge n + length, inverted if the chain inverts. The
  // chains are loaded for the longest length and unloaded for as long
  // again, so that every chain is compared over one full load.
  int cycles;
  int errors   [CHAINS];
  int first    [CHAINS];
  int failures;
  logic [CHAINS-1:0] next_inputs;

  initial begin
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain]   = 32'h1357_9bdf ^ (32'h0101_0101 * (chain + 1));
      errors[chain] = 0;
      first[chain]  = -1;
    end
    cycles = 2 * longest + 1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      unloaded.push_back(scan_out);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < 2 * length[chain]) begin
          if (scan_out[chain] !== (loaded[cycle - length[chain]][chain] ^ invert[chain])) begin
            errors[chain]++;
            if (first[chain] < 0) begin
              first[chain] = cycle - length[chain];
            end
          end
        end
        next_inputs[chain] = lfsr[chain][0];
        lfsr[chain]        = lfsr_next(lfsr[chain]);
      end
      loaded.push_back(next_inputs);
      scan_in = next_inputs;
    end

    // -------------------------------------------------------------------------
    // Results
    // -------------------------------------------------------------------------

    failures = 0;
    if (loaded.size() != cycles || unloaded.size() != cycles) begin
      $display("SCAN FAIL: %0d shift cycles recorded as %0d loaded and %0d unloaded",
               cycles, loaded.size(), unloaded.size());
      $fatal(1, "scan history incomplete");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        $display("PASS  scan_chain_%-2d        %0d flops, %s, %0d bits unloaded as loaded",
                 chain, length[chain], invert[chain] ? "inverting" : "non-inverting", length[chain]);
      end else begin
        failures++;
        $display("FAIL  scan_chain_%-2d        %0d flops, %s: %0d of %0d bits wrong, first at bit %0d; %s",
                 chain, length[chain], invert[chain] ? "inverting" : "non-inverting",
                 errors[chain], length[chain], first[chain], explain(chain));
      end
    end

    if (failures > 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Diagnosis
  // ---------------------------------------------------------------------------

  // Matches the last bits that a chain delivered against every chain input
  // at every delay and polarity, which tells a shorter or longer chain, a
  // lost inversion and a swap from a break.
  function automatic string explain(int chain);
    int last = unloaded.size();
    for (int source = 0; source < CHAINS; source++) begin
      for (int delay = 1; delay <= last - WINDOW; delay++) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
          bit match = 1'b1;
          for (int cycle = last - WINDOW; cycle < last && match; cycle++) begin
            if (unloaded[cycle][chain] !== (loaded[cycle - delay][source] ^ polarity[0])) begin
              match = 1'b0;
            end
          end
          if (match) begin
            return $sformatf("its output follows scan_in[%0d] after %0d cycles, %s",
                             source, delay, polarity ? "inverted" : "not inverted");
          end
        end
      end
    end
    return "its output follows no scan input";
  endfunction

endmodule

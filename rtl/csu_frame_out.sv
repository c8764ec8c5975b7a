// =============================================================================
// csu_frame_out.sv : pop queue and frame return sequencer
// =============================================================================

module csu_frame_out
  import csu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Pop from the stack
  input  logic                 pop_valid,
  input  logic [WARP_W-1:0]    pop_warp,
  input  logic [LANES-1:0]     pop_mask,
  input  logic [31:0]          pop_pc,
  input  logic [FRAME_W-1:0]   pop_frame,
  output logic [2:0]           popq_count_d,

  // Frame allocator
  input  logic [FRAMES-1:0]    frame_written,
  output logic                 free_valid,
  output logic [FRAME_W-1:0]   free_frame,

  // Frame store
  input  logic                 wr_valid,
  input  logic [1:0]           wr_bank,
  output logic                 rd_valid,
  output logic [1:0]           rd_bank,
  output logic [FRAME_W-1:0]   rd_frame,
  input  logic [BEAT_W-1:0]    rd_data,

  // Frame return channel
  output logic                 frame_valid,
  input  logic                 frame_ready,
  output logic [BEAT_W-1:0]    frame_data,
  output logic                 frame_last
);

  typedef struct packed {
    logic [WARP_W-1:0]   warp;
    logic [LANES-1:0]    mask;
    logic [31:0]         pc;
    logic [FRAME_W-1:0]  frame;
  } pop_entry_t;

  localparam int SLOTS = 5;

  // Pop queue
  pop_entry_t [POPQ-1:0]          queue_q;
  logic [1:0]                     queue_head_q;
  logic [1:0]                     queue_tail_q;
  logic [2:0]                     queue_count_q;
  pop_entry_t                     head;
  logic                           dequeue;

  // Sequencer
  logic [2:0]                     slot_q;
  logic [1:0]                     credit_q;
  logic                           issue;
  logic                           bank_busy;
  logic                           transfer;

  // Read stage
  logic                           stage_valid_q;
  logic                           stage_header_q;
  logic                           stage_last_q;
  logic [WARP_W-1:0]              stage_warp_q;
  logic [LANES-1:0]               stage_mask_q;
  logic [31:0]                    stage_pc_q;
  logic [BEAT_W-1:0]              stage_beat;

  // Output FIFO, entry 0 is the head
  logic [OUTQ-1:0]                out_valid_q;
  logic [OUTQ-1:0][BEAT_W-1:0]    out_data_q;
  logic [OUTQ-1:0]                out_last_q;
  logic [OUTQ-1:0]                shifted_valid;
  logic [OUTQ-1:0]                out_load;

  // ---------------------------------------------------------------------------
  // Pop queue
  // ---------------------------------------------------------------------------

  assign head         = queue_q[queue_head_q];
  assign dequeue      = issue & (slot_q == 3'(SLOTS - 1));
  assign popq_count_d = queue_count_q + 3'(pop_valid) - 3'(dequeue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head_q  <= '0;
      queue_tail_q  <= '0;
      queue_count_q <= '0;
    end else begin
      queue_count_q <= popq_count_d;
      if (pop_valid) begin
        queue_tail_q <= queue_tail_q + 2'd1;
      end
      if (dequeue) begin
        queue_head_q <= queue_head_q + 2'd1;
      end
    end
  end

  // A pop never meets a full queue, so the tail entry is free and is written
  // in every cycle. The late pop_valid only moves the tail pointer.
  always_ff @(posedge clk) begin
    if (queue_count_q != 3'(POPQ)) begin
      queue_q[queue_tail_q] <= '{warp: pop_warp, mask: pop_mask, pc: pop_pc, frame: pop_frame};
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  // Slot 0 is the header beat and slots 1 to 4 read banks 0 to 3. A frame
  // write to the slot's bank takes the port, and the slot waits a cycle.
  assign bank_busy = wr_valid & (wr_bank == 2'(slot_q - 3'd1));
  assign transfer  = frame_valid & frame_ready;

  assign issue = (queue_count_q != '0)
               & frame_written[head.frame]
               & (credit_q != '0)
               & ((slot_q == '0) | ~bank_busy);

  assign rd_valid = issue & (slot_q != '0);
  assign rd_bank  = 2'(slot_q - 3'd1);
  assign rd_frame = head.frame;

  assign free_valid = dequeue;
  assign free_frame = head.frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_q   <= '0;
      credit_q <= 2'(OUTQ);
    end else begin
      if (dequeue) begin
        slot_q <= '0;
      end else if (issue) begin
        slot_q <= slot_q + 3'd1;
      end
      credit_q <= credit_q - 2'(issue) + 2'(transfer);
    end
  end

  // ---------------------------------------------------------------------------
  // Read stage
  // ---------------------------------------------------------------------------

  // The header slot waits here one cycle, so it reaches the FIFO in the same
  // cycle as a bank slot issued with it would.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q  <= 1'b0;
      stage_header_q <= 1'b0;
      stage_last_q   <= 1'b0;
    end else begin
      stage_valid_q  <= issue;
      stage_header_q <= (slot_q == '0);
      stage_last_q   <= dequeue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue && slot_q == '0) begin
      stage_warp_q <= head.warp;
      stage_mask_q <= head.mask;
      stage_pc_q   <= head.pc;
    end
  end

  always_comb begin
    stage_beat = rd_data;
    if (stage_header_q) begin
      stage_beat          = '0;
      stage_beat[4:0]     = stage_warp_q;
      stage_beat[63:32]   = stage_mask_q;
      stage_beat[95:64]   = stage_pc_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Output FIFO
  // ---------------------------------------------------------------------------

  // The FIFO shifts toward entry 0, so the channel is driven straight from
  // flops. A new beat goes to the first empty entry after the shift.
  assign shifted_valid = transfer ? (out_valid_q >> 1) : out_valid_q;

  for (genvar i = 0; i < OUTQ; i++) begin : g_out
    logic              next_last;
    logic [BEAT_W-1:0] next_data;

    if (i == 0) begin : g_first
      assign out_load[i] = stage_valid_q & ~shifted_valid[i];
    end else begin : g_rest
      assign out_load[i] = stage_valid_q & ~shifted_valid[i] & shifted_valid[i-1];
    end

    if (i == OUTQ - 1) begin : g_tail
      assign next_last = out_last_q[i];
      assign next_data = out_data_q[i];
    end else begin : g_inner
      assign next_last = transfer ? out_last_q[i+1] : out_last_q[i];
      assign next_data = transfer ? out_data_q[i+1] : out_data_q[i];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid_q[i] <= 1'b0;
        out_last_q[i]  <= 1'b0;
      end else begin
        out_valid_q[i] <= shifted_valid[i] | out_load[i];
        out_last_q[i]  <= out_load[i] ? stage_last_q : next_last;
      end
    end

    always_ff @(posedge clk) begin
      out_data_q[i] <= out_load[i] ? stage_beat : next_data;
    end
  end

  assign frame_valid = out_valid_q[0];
  assign frame_data  = out_data_q[0];
  assign frame_last  = out_last_q[0];

endmodule

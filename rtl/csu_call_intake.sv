// =============================================================================
// csu_call_intake.sv : call channel, index buffers and frame writes
// =============================================================================

module csu_call_intake
  import csu_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // Call channel
  input  logic                           call_valid,
  output logic                           call_ready,
  input  logic [BEAT_W-1:0]              call_data,

  // Stall terms
  input  logic [31:0]                    refuse,
  input  logic                           spill_full_d,
  input  logic                           frame_free_d,

  // Frame allocation
  input  logic [FRAME_W-1:0]             alloc_frame,
  output logic                           alloc_valid,

  // Index buffers
  input  logic                           buffer_done,
  input  logic                           current_buffer,
  output logic [1:0]                     buffer_ready,
  output logic [1:0]                     buffer_fill,
  output logic [1:0][LANES*INDEX_W-1:0]  buffer_index,
  output logic [1:0][WARP_W-1:0]         buffer_warp,
  output logic [1:0][LANES-1:0]          buffer_mask,
  output logic [1:0][FRAME_W-1:0]        buffer_frame,

  // Header register, drives the push
  output logic                           push_valid,
  output logic [WARP_W-1:0]              push_warp,
  output logic [LANES-1:0]               push_mask,
  output logic [31:0]                    push_pc,
  output logic [FRAME_W-1:0]             push_frame,

  // Frame write register
  output logic                           wr_valid,
  output logic [1:0]                     wr_bank,
  output logic [FRAME_W-1:0]             wr_frame,
  output logic [BEAT_W-1:0]              wr_data,

  // Events
  output logic                           ev_call,
  output logic                           ev_bad_call,
  output logic                           ev_refused
);

  typedef enum logic [1:0] {
    BUFFER_FREE    = 2'd0,
    BUFFER_FILLING = 2'd1,
    BUFFER_READY   = 2'd2
  } buffer_state_t;

  localparam logic [2:0] BEAT_HEADER  = 3'd0;
  localparam logic [2:0] BEAT_INDEX0  = 3'd1;
  localparam logic [2:0] BEAT_INDEX1  = 3'd2;
  localparam logic [2:0] BEAT_FRAME0  = 3'd3;
  localparam logic [2:0] BEAT_LAST    = 3'd6;

  logic [2:0]                     beat_q;
  logic                           ready_q;
  logic                           reset_q;
  logic                           drop_q;
  logic                           target_q;
  logic                           alloc_pointer_q;
  buffer_state_t [1:0]            state_q;

  logic                           push_valid_q;
  logic [WARP_W-1:0]              push_warp_q;
  logic [LANES-1:0]               push_mask_q;
  logic [31:0]                    push_pc_q;
  logic [FRAME_W-1:0]             push_frame_q;

  logic                           wr_valid_q;
  logic [1:0]                     wr_bank_q;
  logic [FRAME_W-1:0]             wr_frame_q;
  logic [BEAT_W-1:0]              wr_data_q;

  logic [WARP_W-1:0]              header_warp;
  logic [LANES-1:0]               header_mask;
  logic [31:0]                    header_pc;
  logic                           at_header;
  logic                           refuse_hit;
  logic                           take;
  logic                           header_take;
  logic                           drop;
  logic                           accept;
  logic                           beat_keep;
  logic                           frame_beat;
  logic [2:0]                     beat_d;
  buffer_state_t [1:0]            state_d;
  logic                           buffer_free_d;

  assign header_warp = call_data[4:0];
  assign header_mask = call_data[63:32];
  assign header_pc   = call_data[95:64];

  // ---------------------------------------------------------------------------
  // Ready and refusal
  // ---------------------------------------------------------------------------

  // This is the slice's one combinational input-to-output path. Keep it to the
  // 32:1 select of refuse and one gate, because the header's warp bits arrive
  // late. call_valid gates the term so that call_data may be unknown while no
  // call is presented.
  assign at_header  = (beat_q == BEAT_HEADER);
  assign refuse_hit = refuse[header_warp];
  assign call_ready = ready_q & ~(call_valid & at_header & refuse_hit);

  // Only the header transfer depends on the refusal decode. The other beats
  // are taken on ready_q alone, which keeps call_data's warp bits off the
  // index buffer and frame write enables.
  assign take        = call_valid & ready_q & ~(at_header & refuse_hit);
  assign header_take = call_valid & ready_q & at_header & ~refuse_hit;
  assign drop        = (header_warp >= WARP_W'(WARPS)) | (header_mask == '0);
  assign accept      = header_take & ~drop;
  assign beat_keep   = call_valid & ready_q & ~at_header & ~drop_q;
  assign frame_beat  = beat_keep & (beat_q >= BEAT_FRAME0);

  assign ev_call     = accept;
  assign ev_bad_call = header_take & drop;
  assign ev_refused  = call_valid & at_header & ready_q & refuse_hit;
  assign alloc_valid = accept;

  // ---------------------------------------------------------------------------
  // Beat counter and call context
  // ---------------------------------------------------------------------------

  always_comb begin
    beat_d = beat_q;
    if (take) begin
      beat_d = (beat_q == BEAT_LAST) ? BEAT_HEADER : beat_q + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_q          <= BEAT_HEADER;
      drop_q          <= 1'b0;
      target_q        <= 1'b0;
      alloc_pointer_q <= 1'b0;
    end else begin
      beat_q <= beat_d;
      if (header_take) begin
        drop_q <= drop;
      end
      if (accept) begin
        target_q        <= alloc_pointer_q;
        alloc_pointer_q <= ~alloc_pointer_q;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer states
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      buffer_fill[b] = beat_keep & (beat_q == BEAT_INDEX1) & (target_q == 1'(b));
      state_d[b]     = state_q[b];
      if (accept && alloc_pointer_q == 1'(b)) begin
        state_d[b] = BUFFER_FILLING;
      end else if (buffer_fill[b]) begin
        state_d[b] = BUFFER_READY;
      end else if (buffer_done && current_buffer == 1'(b)) begin
        state_d[b] = BUFFER_FREE;
      end
    end
  end

  assign buffer_free_d = (state_d[0] == BUFFER_FREE) | (state_d[1] == BUFFER_FREE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= {BUFFER_FREE, BUFFER_FREE};
    end else begin
      state_q <= state_d;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_ready
    assign buffer_ready[b] = (state_q[b] == BUFFER_READY);
  end

  // ready_q looks one cycle ahead: within a call every beat is taken, and a
  // header needs a free frame, a free buffer and an empty spill buffer. It
  // stays low in the first cycle after reset, as every ready of the slice does.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_q <= 1'b1;
      ready_q <= 1'b0;
    end else begin
      reset_q <= 1'b0;
      ready_q <= ~reset_q & ((beat_d != BEAT_HEADER) | (frame_free_d & buffer_free_d & ~spill_full_d));
    end
  end

  // ---------------------------------------------------------------------------
  // Index buffers
  // ---------------------------------------------------------------------------

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic                      load;
    logic                      index_write;
    logic                      gate_enable;
    logic                      buffer_clk;
    logic [LANES*INDEX_W-1:0]  index_q;
    logic [WARP_W-1:0]         warp_q;
    logic [LANES-1:0]          mask_q;
    logic [FRAME_W-1:0]        frame_q;

    assign load        = accept & (alloc_pointer_q == 1'(b));
    assign index_write = beat_keep & (target_q == 1'(b)) & ((beat_q == BEAT_INDEX0) | (beat_q == BEAT_INDEX1));
    assign gate_enable = load | index_write | ~rst_n;

    csu_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    // The upper half takes call_data on every gated edge and holds no enable.
    // Its last write before the buffer turns ready is index beat 1, so the
    // earlier writes from the header and index beat 0 never reach the grouper.
    always_ff @(posedge buffer_clk) begin
      if (load) begin
        warp_q  <= header_warp;
        mask_q  <= header_mask;
        frame_q <= alloc_frame;
      end
      if (index_write && beat_q == BEAT_INDEX0) begin
        index_q[BEAT_W-1:0] <= call_data;
      end
      index_q[2*BEAT_W-1:BEAT_W] <= call_data;
    end

    assign buffer_index[b] = index_q;
    assign buffer_warp[b]  = warp_q;
    assign buffer_mask[b]  = mask_q;
    assign buffer_frame[b] = frame_q;
  end

  // ---------------------------------------------------------------------------
  // Header register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid_q <= 1'b0;
    end else begin
      push_valid_q <= accept;
    end
  end

  // The frame number stays here for the whole call, for the frame writes.
  always_ff @(posedge clk) begin
    if (accept) begin
      push_warp_q  <= header_warp;
      push_mask_q  <= header_mask;
      push_pc_q    <= header_pc;
      push_frame_q <= alloc_frame;
    end
  end

  assign push_valid = push_valid_q;
  assign push_warp  = push_warp_q;
  assign push_mask  = push_mask_q;
  assign push_pc    = push_pc_q;
  assign push_frame = push_frame_q;

  // ---------------------------------------------------------------------------
  // Frame write register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid_q <= 1'b0;
    end else begin
      wr_valid_q <= frame_beat;
    end
  end

  // Bank, frame and data load every cycle without an enable. They are read
  // only while wr_valid_q is set.
  always_ff @(posedge clk) begin
    wr_bank_q  <= 2'(beat_q - BEAT_FRAME0);
    wr_frame_q <= push_frame_q;
    wr_data_q  <= call_data;
  end

  assign wr_valid = wr_valid_q;
  assign wr_bank  = wr_bank_q;
  assign wr_frame = wr_frame_q;
  assign wr_data  = wr_data_q;

endmodule

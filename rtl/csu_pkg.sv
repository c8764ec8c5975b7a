// =============================================================================
// csu_pkg.sv : sizes shared by every CSU unit
// =============================================================================

package csu_pkg;

  // Slice sizing
  localparam int WARPS        = 12;
  localparam int LANES        = 32;
  localparam int FRAMES       = 64;
  localparam int LEVELS       = 8;
  localparam int QDEPTH       = 6;
  localparam int POPQ         = 4;
  localparam int OUTQ         = 3;

  // Widths
  localparam int WARP_W       = 5;
  localparam int FRAME_W      = 6;
  localparam int INDEX_W      = 16;
  localparam int RECORD_W     = 128;
  localparam int RECNUM_W     = 10;
  localparam int BEAT_W       = 256;
  localparam int DEPTH_W      = 4;
  localparam int LEVEL_W      = 102;

  // Stack macro addressing: 8 levels a warp up to 16 warps, 7 beyond
  localparam int STACK_STRIDE = (WARPS <= 16) ? 8 : 7;
  localparam int STACK_ADDR_W = 7;

  // Slice register map
  localparam logic [7:0] CSR_CALLS          = 8'h00;
  localparam logic [7:0] CSR_GROUPS         = 8'h04;
  localparam logic [7:0] CSR_RETURNS        = 8'h08;
  localparam logic [7:0] CSR_POPS           = 8'h0C;
  localparam logic [7:0] CSR_REFUSED        = 8'h10;
  localparam logic [7:0] CSR_ERR_STATUS     = 8'h14;
  localparam logic [7:0] CSR_ERR_COUNT      = 8'h18;
  localparam logic [7:0] CSR_FREE_FRAMES    = 8'h1C;
  localparam logic [7:0] CSR_DEBUG_WARP     = 8'h20;
  localparam logic [7:0] CSR_DEBUG_DEPTH    = 8'h24;
  localparam logic [7:0] CSR_DEBUG_CALL     = 8'h28;
  localparam logic [7:0] CSR_DEBUG_RETURNED = 8'h2C;

  // Error status bits
  localparam int ERR_RET_LANE  = 0;
  localparam int ERR_RET_EMPTY = 1;
  localparam int ERR_RET_WARP  = 2;
  localparam int ERR_BAD_CALL  = 3;
  localparam int ERR_BAD_INDEX = 4;

  // Top register map
  localparam logic [7:0]  TOP_ID          = 8'h00;
  localparam logic [7:0]  TOP_SCRATCH     = 8'h04;
  localparam logic [7:0]  TOP_FILL_COUNT  = 8'h08;
  localparam logic [7:0]  TOP_READ_COUNT  = 8'h0C;
  localparam logic [7:0]  TOP_CONFIG      = 8'h10;
  localparam logic [31:0] CSU_ID          = 32'h4353_5501;

endpackage

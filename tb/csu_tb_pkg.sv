// =============================================================================
// csu_tb_pkg.sv : testbench types and beat packing
// =============================================================================

package csu_tb_pkg;

  import csu_pkg::*;

  // ---------------------------------------------------------------------------
  // Scoreboard records
  // ---------------------------------------------------------------------------

  // Lane l's index sits at index[16*l +: 16], its frame word at word[32*l +: 32]
  typedef struct packed {
    logic [4:0]    warp;
    logic [31:0]   mask;
    logic [31:0]   pc;
    logic [511:0]  index;
    logic [1023:0] word;
  } call_t;

  typedef struct packed {
    int          id;
    logic [31:0] call_mask;
    logic [31:0] returned;
  } level_t;

  typedef struct packed {
    int          id;
    logic [4:0]  warp;
    int          level;
    logic [31:0] remaining;
    int          groups;
    int          header_cycle;
    int          index_cycle;
    int          first_valid;
    bit          timed;
  } pending_t;

  // Lanes of an issued group, waiting for the scheduler to return them or call again
  typedef struct packed {
    logic [4:0]  warp;
    int          level;
    logic [31:0] mask;
    int          due;
    bit          nested;
  } item_t;

  // ---------------------------------------------------------------------------
  // Beat packing
  // ---------------------------------------------------------------------------

  function automatic logic [255:0] header_beat(logic [4:0] warp, logic [31:0] mask, logic [31:0] pc);
    logic [255:0] beat;
    beat        = '0;
    beat[4:0]   = warp;
    beat[63:32] = mask;
    beat[95:64] = pc;
    return beat;
  endfunction

  function automatic logic [255:0] call_beat(call_t call, int beat);
    case (beat)
      0:       return header_beat(call.warp, call.mask, call.pc);
      1:       return call.index[255:0];
      2:       return call.index[511:256];
      default: return call.word[256*(beat-3) +: 256];
    endcase
  endfunction

  function automatic logic [15:0] lane_index(call_t call, int lane);
    return call.index[16*lane +: 16];
  endfunction

  function automatic int popcount(logic [31:0] mask);
    int count;
    count = 0;
    for (int lane = 0; lane < 32; lane++)
      count += int'(mask[lane]);
    return count;
  endfunction

  function automatic int lowest_lane(logic [31:0] mask);
    for (int lane = 0; lane < 32; lane++)
      if (mask[lane])
        return lane;
    return -1;
  endfunction

endpackage

# =============================================================================
# post_floorplan.tcl : scan swap and constraint checks
# =============================================================================

source $::env(SLICE_SCRIPTS)/scan_swap.tcl
source $::env(SLICE_SCRIPTS)/checks.tcl

check_constraint_matches $::env(TOP_SDC_FILE)
check_endpoints $::env(REPORTS_DIR)/2_floorplan_endpoints.rpt 1

# =============================================================================
# Port buffers
# =============================================================================

# Every port gets a buffer of its own, so that no port meets logic. Repair
# gives only some ports one, so the buffers are made here and kept from
# repair, with the port's net. A scheduler input's net from its buffer to
# the slice pin is left to hold repair: with that net kept too, 80 slice
# inputs missed hold at FF by up to 9 ps (run csu_top_route_07). The scheduler ports' buffers are placed
# in the port strips by port_strip.tcl, the others by global placement.
# The clock ports are left to the tree, and the ports of the top's own
# chains (16 to 19), still unread or tied low, to the chain stitching. A
# port keeps its own net and the logic moves to the new one. Moved onto the
# new net itself, an output port was written to the netlist behind an
# assign, under another net name than in the parasitics.
set block  [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set strong [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set west_count 0
set strip_count 0

# A scheduler input whose slice pin loads more than 6 fF (the ready inputs
# and some call beats) takes the larger buffer, which keeps the strip's
# delay at SS near 40 ps (43.6 ps at issue_ready, run csu_top_route_08).
set heavy_pin_ff 6.0

# call_ready is decoded in the slice from call_valid and the header's warp
# bits in the same cycle, so that path crosses the strip twice. Their
# buffers are the fastest for their loads. With BUFx4 throughout, the path
# kept 36 ps of setup at SS, the least of any path (run csu_top_route_07).
set decode_buffers {call_ready BUFx12f_ASAP7_75t_L call_valid BUFx6f_ASAP7_75t_L
                    call_data0 BUFx6f_ASAP7_75t_L call_data1 BUFx6f_ASAP7_75t_L
                    call_data2 BUFx6f_ASAP7_75t_L call_data3 BUFx6f_ASAP7_75t_L
                    call_data4 BUFx6f_ASAP7_75t_L}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net  [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $name in {clk reg_clk} || $net eq "NULL" ||
      [regexp {^scan_(in|out)\[1[6-9]\]$} $name] || [llength [$net getITerms]] == 0} {
    continue
  }
  set safe [regsub -all {[^A-Za-z0-9]+} $name _]
  set master $buffer
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] ne "csu_slice"} {
        continue
      }
      set pin_name [string map {[ \\[ ] \\]} [[$iterm getMTerm] getName]]
      if {[get_property [lindex [get_lib_pins */csu_slice/$pin_name] 0] capacitance] > $heavy_pin_ff} {
        set master $strong
      }
    }
  }
  if {[regexp {^(call_ready|call_valid|call_data)_q[0-3](\[([0-4])\])?$} $name -> port_kind - bit] &&
      [dict exists $decode_buffers $port_kind$bit]} {
    set master [[ord::get_db] findMaster [dict get $decode_buffers $port_kind$bit]]
  }
  set inst [odb::dbInst_create $block $master port_buffer_$safe]
  set side [odb::dbNet_create $block port_net_$safe]
  foreach iterm [$net getITerms] {
    $iterm connect $side
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $side
  } else {
    [$inst findITerm A] connect $side
    [$inst findITerm Y] connect $net
  }
  $inst setDoNotTouch 1
  if {[regexp {^(call|ret|issue|frame)_.*_q[0-3](\[[0-9]+\])?$} $name]} {
    $net setDoNotTouch 1
    if {[$bterm getIoType] ne "INPUT"} {
      $side setDoNotTouch 1
    }
    incr strip_count
  } else {
    incr west_count
  }
}
utl::info FLW 226 "$strip_count scheduler ports buffered in the port strips"
utl::info FLW 227 "$west_count west-edge ports buffered"

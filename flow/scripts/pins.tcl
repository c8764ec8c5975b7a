# =============================================================================
# pins.tcl : slice pin regions and groups
# =============================================================================

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_property $port name]
  }
  return $names
}

# Spans are given in um of a 180 um edge and scaled to the die, so that the
# groups keep their order and share of the edge when the outline changes.
set ::die_width [expr {[[[ord::get_db_block] getDieArea] dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]

proc span {edge from to} {
  set scale [expr {$::die_width / 180.0}]
  return [format "%s:%.2f-%.2f" $edge [expr {$from * $scale}] [expr {$to * $scale}]]
}

# =============================================================================
# North edge, scheduler channels on M5
# =============================================================================

# From west to east: frame return, call beats, the call handshake with the
# warp bits that the refusal decodes, then return and issue.
set_io_pin_constraint -region [span top 2 44] \
  -pin_names [port_names {frame_valid frame_ready frame_last frame_data[*]}]

# call_ready is the one output decoded from inputs in the same cycle, so it
# is kept in one group with call_valid and the header's warp bits.
set call_control [concat [port_names {call_valid call_ready}] \
  [port_names {call_data[0] call_data[1] call_data[2] call_data[3] call_data[4]}]]
set call_beats {}
foreach name [port_names {call_data[*]}] {
  if {[lsearch -exact $call_control $name] < 0} {
    lappend call_beats $name
  }
}
set_io_pin_constraint -region [span top 44 82] -pin_names $call_beats
set_io_pin_constraint -region [span top 82 88] -pin_names $call_control
set_io_pin_constraint -group -order -pin_names $call_control

set_io_pin_constraint -region [span top 92 110] \
  -pin_names [port_names {ret_valid ret_ready ret_warp[*] ret_mask[*]}]
set_io_pin_constraint -region [span top 110 178] \
  -pin_names [port_names {issue_*}]

# =============================================================================
# South edge, record path, registers, clock, reset and scan
# =============================================================================

# The frame banks stand in both south corners, so the pins keep to the span
# between them.
set_io_pin_constraint -region [span bottom 38 84] \
  -pin_names [port_names {rec_req_* rec_rsp_*}]
set_io_pin_constraint -region [span bottom 86 96] \
  -pin_names [port_names {clk rst_n scan_en scan_in[*] scan_out[*]}]
set_io_pin_constraint -region [span bottom 98 142] \
  -pin_names [port_names {csr_*}]

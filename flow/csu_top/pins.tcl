# =============================================================================
# pins.tcl : scheduler pins at the die edge, west-edge pins
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# =============================================================================
# Scheduler ports, north and south edges on M5
# =============================================================================

# Each scheduler port stands on the die edge straight across the port strip
# from its slice pin, at the pin's x on M5, so that its buffer in the strip
# takes a short upright wire to each.
set scheduler 0
set west {}
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![regexp {^(call|ret|issue|frame)_.*_q[0-3](\[[0-9]+\])?$} $name]} {
    lappend west $name
    continue
  }
  set slice_pin ""
  set buffer ""
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "csu_slice"} {
        set slice_pin $iterm
      } else {
        set buffer [$iterm getInst]
      }
    }
  }
  if {$slice_pin eq "" && $buffer ne ""} {
    foreach buffer_pin [$buffer getITerms] {
      set side [$buffer_pin getNet]
      if {$side eq "NULL" || $side eq $net || [$side getSigType] in {POWER GROUND}} {
        continue
      }
      foreach iterm [$side getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "csu_slice"} {
          set slice_pin $iterm
        }
      }
    }
  }
  if {$slice_pin eq ""} {
    utl::error FLW 221 "scheduler port $name reaches no slice pin"
  }
  set box [$slice_pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set edge_y [expr {abs($y - $die_y1) < abs($y - $die_y0) ? $die_y1 : $die_y0}]
  set size [list [expr {[$box dx] / double($dbu)}] [expr {[$box dy] / double($dbu)}]]
  place_pin -pin_name $name -layer M5 -location [list $x $edge_y] -pin_size $size -force_to_die_boundary
  incr scheduler
}
utl::info FLW 222 "$scheduler scheduler pins placed across the strip from their slice pins"

# =============================================================================
# Fill, register, clock, reset and scan ports, west edge of the band
# =============================================================================

# From south to north along the band: fill channel, clocks and resets,
# scan, register port. Spans are in um above the band's south edge.
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_property $port name]
  }
  return $names
}

proc band_span {from to} {
  set band_y0 [expr {$::env(PORT_STRIP) + $::env(SLICE_HEIGHT)}]
  return [format "left:%.2f-%.2f" [expr {$band_y0 + $from}] [expr {$band_y0 + $to}]]
}

set west_groups [list \
  [band_span  2 46] {fill_*} \
  [band_span 46 52] {clk reg_clk rst_n reg_rst_n scan_en} \
  [band_span 52 62] {scan_in[*] scan_out[*]} \
  [band_span 62 88] {reg_req reg_ack reg_write reg_addr* reg_wdata* reg_rdata*}]
set grouped {}
dict for {region patterns} $west_groups {
  set names [port_names $patterns]
  set_io_pin_constraint -region $region -pin_names $names
  lappend grouped {*}$names
}

set loose {}
foreach name $west {
  if {[lsearch -exact $grouped $name] < 0} {
    lappend loose $name
  }
}
if {[llength $loose] > 0} {
  utl::error FLW 223 "[llength $loose] ports have no pin region: [lrange $loose 0 9]"
}
utl::info FLW 224 "[llength $grouped] ports held to the west edge of the band"

# =============================================================================
# pins.tcl : scheduler pins at the slices, west-edge pins
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# =============================================================================
# Scheduler ports, north and south edges on M5
# =============================================================================

# Each scheduler port is wired straight to one slice pin on that slice's
# scheduler edge, which lies on the die edge. The port takes exactly that
# pin's box on M5, so that the router takes the two as one shape and the
# net needs no wire. A deeper port reached into the slice's obstruction,
# and the router marked it as a short.
set scheduler 0
set west {}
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
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "csu_slice"} {
        set slice_pin $iterm
      }
    }
  }
  if {$slice_pin eq ""} {
    utl::error FLW 221 "scheduler port $name reaches no slice pin"
  }
  set box [$slice_pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set size [list [expr {[$box dx] / double($dbu)}] [expr {[$box dy] / double($dbu)}]]
  place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size $size
  incr scheduler
}
utl::info FLW 222 "$scheduler scheduler pins placed over their slice pins"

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
  return [format "left:%.2f-%.2f" [expr {$::env(SLICE_HEIGHT) + $from}] [expr {$::env(SLICE_HEIGHT) + $to}]]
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

# =============================================================================
# def_drc.tcl : router's rule and antenna check of a routed DEF
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DRC_DEF)

set started [clock milliseconds]
drt::check_drc -output_file $::env(DRC_REPORT)

set markers 0
foreach category [[ord::get_db_block] getMarkerCategories] {
  incr markers [$category getMarkerCount]
}
puts [format "def_drc: %d markers in %s, %.1f s" $markers $::env(DRC_DEF) \
  [expr {([clock milliseconds] - $started) / 1000.0}]]

set antennas [check_antennas -report_file [file rootname $::env(DRC_REPORT)]_antenna.rpt]
puts "def_drc: $antennas antenna violations"

if {$markers > 0 || $antennas > 0} {
  utl::error FLW 431 "$markers rule and $antennas antenna violations, see $::env(DRC_REPORT)"
}

# With the layout tool's hook, the DEF's wiring is checked by metal alone as
# well: the route's own check sees only the pins that it was given, and a
# net of the spliced DEF can still be open where a cut left a pin without
# wire. Every fault but a dead end fails, and every line of the list must
# be read. A dead end is a wire that ends on nothing: where a cut stub lies
# on a held mask it must stay, so dead ends are listed and counted, not
# failed.
if {[info exists ::env(DRC_WIRING_TCL)]} {
  source $::env(DRC_WIRING_TCL)
  lassign [metal_route_wiring_faults] count text
  set read 0
  set dead_ends 0
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string match {\[INFO *} $line]} {
      continue
    }
    if {![regexp {^(\S+) (\S+) (\S+) \(([-0-9.]+), ([-0-9.]+)\)$} $line -> kind net layer x y]} {
      utl::error FLW 432 "wiring check line not read: $line"
    }
    puts "def_drc: wiring fault $kind on $net, $layer at ($x, $y)"
    incr read
    if {$kind eq "DeadEnd"} {
      incr dead_ends
    }
  }
  if {$read != $count} {
    utl::error FLW 432 "wiring check gave $count faults and $read lines"
  }
  puts "def_drc: $count wiring faults, $dead_ends of them dead ends"
  if {$count > $dead_ends} {
    utl::error FLW 433 "[expr {$count - $dead_ends}] wiring faults other than dead ends in $::env(DRC_DEF)"
  }
}

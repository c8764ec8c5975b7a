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

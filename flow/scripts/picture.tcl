# =============================================================================
# picture.tcl : layout picture of the slice
# =============================================================================

# PICTURE_DEF names the DEF (placed or routed) and PICTURE_FILE the image.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros, pins, guides, blockages and the clock tree's wires. Supply
# and signal wires are left out, because on a routed slice they cover every
# cell.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# PICTURE_MARK names a file of instances to highlight, such as the cells
# that an ECO added or resized.
if {[info exists ::env(PICTURE_MARK)] && $::env(PICTURE_MARK) ne ""} {
  # The marked cells are drawn alone over the macros, since among the
  # slice's 45,000 cells they do not show.
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Nets/Clock" visible false
  set marked 0
  foreach name [split [string trim [read [open $::env(PICTURE_MARK)]]] "\n"] {
    gui::highlight_inst $name 0
    incr marked
  }
  puts "picture: $marked instances highlighted"
}

# PICTURE_NETS names a file of nets, such as those that a metal-only
# change routed, drawn alone over the macros with the cells they join.
if {[info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS) ne ""} {
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Nets/*" visible false
  set drawn 0
  foreach line [split [string trim [read [open $::env(PICTURE_NETS)]]] "\n"] {
    set name [lindex $line 0]
    if {$name eq "" || [string index $name 0] eq "#"} {
      continue
    }
    gui::highlight_net [string map {\\ {}} $name] 1
    incr drawn
  }
  puts "picture: $drawn nets highlighted"
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set area  [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
                [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -resolution 0.15 $::env(PICTURE_FILE)
exit

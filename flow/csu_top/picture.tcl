# =============================================================================
# picture.tcl : layout picture of the top
# =============================================================================

# PICTURE_DEF names the DEF (placed or routed) and PICTURE_FILE the image.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(SLICE_ABSTRACT_DIR)/csu_slice.lef
read_def $::env(PICTURE_DEF)

# Cells, macros, pins, blockages and the clock nets. Signal wires are left
# out. The grid is shown by its M8 and M9 mesh alone, in translucent grey:
# its lower rails and straps are dropped from this session's copy, because
# they would cover the band's cells.
foreach net_name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ni {M8 M9}} {
        odb::dbSBox_destroy $wire
      }
    }
  }
}

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
foreach layer {M8 M9} {
  gui::set_display_controls "Layers/$layer" color "#60808080"
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set area  [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
                [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -resolution 0.2 $::env(PICTURE_FILE)
exit

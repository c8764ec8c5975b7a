# =============================================================================
# guides.tcl : centre guide and hold-buffer room at SRAM pins
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc micron_box {block inst} {
  set dbu [$block getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
               [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# =============================================================================
# Centre guide, grouper and stack top entries
# =============================================================================

# Flat netlists keep the unit path on registers only, so the guide takes
# the registers of both units and the placer pulls their logic in with them.
set guided {}
set guided_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^u_(grouper|stack)[./]} [$inst getName]]} {
    continue
  }
  lappend guided $inst
  set guided_area [expr {$guided_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
if {[llength $guided] == 0} {
  utl::error FLW 111 "no instance of u_grouper or u_stack found for the centre guide"
}

# The guide is a 3:2 rectangle standing on the stack macros, centred on the
# vertical centreline. Its registers fill 35% of it, because their logic is
# pulled in with them and a denser guide crowded the routes at its edges.
set stack_top $core_y0
set stack_x0  $core_x1
set stack_x1  $core_x0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    lassign [micron_box $block $inst] x0 y0 x1 y1
    set stack_top [expr {max($stack_top, $y1)}]
    set stack_x0  [expr {min($stack_x0, $x0)}]
    set stack_x1  [expr {max($stack_x1, $x1)}]
  }
}
set guide_density 0.35
set guide_h [expr {sqrt($guided_area / $guide_density / 1.5)}]
set guide_w [expr {1.5 * $guide_h}]
set guide_w [expr {max($guide_w, $stack_x1 - $stack_x0)}]
set centre_x [expr {($core_x0 + $core_x1) / 2.0}]
set guide_x0 [expr {$centre_x - $guide_w / 2.0}]
set guide_x1 [expr {$centre_x + $guide_w / 2.0}]
set guide_y0 [expr {$stack_top + 1.0}]
set guide_y1 [expr {min($guide_y0 + $guide_h, $core_y1 - 6.0)}]

set region [odb::dbRegion_create $block centre_guide]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($guide_x0 * $dbu)}] [expr {round($guide_y0 * $dbu)}] \
  [expr {round($guide_x1 * $dbu)}] [expr {round($guide_y1 * $dbu)}]
set group [odb::dbGroup_create $region centre_guide]
foreach inst $guided {
  $group addInst $inst
}
utl::info FLW 112 [format "centre guide %.1f x %.1f um at (%.1f, %.1f), %d registers, %.0f um2" \
  $guide_w [expr {$guide_y1 - $guide_y0}] $guide_x0 $guide_y0 [llength $guided] $guided_area]

# =============================================================================
# Hold-buffer room
# =============================================================================

# SRAM inputs need about 50 ps of hold at every corner, which repair meets
# with delay cells beside the pins. A soft blockage along each pin edge keeps
# global placement out, and the legalizer later puts the hold cells there. A
# partial (max density) blockage is not used, since the legalizer takes it as
# hard and fails on the end caps under it.
set strip 6.0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match fakeram7_* $master_name]} {
    continue
  }
  lassign [micron_box $block $inst] x0 y0 x1 y1
  if {[$inst getOrient] eq "MY"} {
    set strip_x0 $x1
    set strip_x1 [expr {min($x1 + $strip, $core_x1)}]
  } else {
    set strip_x0 [expr {max($x0 - $strip, $core_x0)}]
    set strip_x1 $x0
  }
  create_blockage -region [list $strip_x0 $y0 $strip_x1 $y1] -soft
}

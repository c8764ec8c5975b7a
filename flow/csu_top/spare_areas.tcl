# =============================================================================
# spare_areas.tcl : top areas kept free of spares
# =============================================================================

# The monitor's corridor, beside its hole, which a hard blockage covers.
set corridor_half [expr {$::env(CORRIDOR_TRACKS) * 0.064 / 2.0}]
set ::spare_keepout [list \
  [expr {$::env(KEEPOUT_X) + $::env(KEEPOUT_SIDE) / 2.0}] [expr {$::env(CORRIDOR_Y) - $corridor_half}] \
  [lindex $::env(DIE_AREA) 2] [expr {$::env(CORRIDOR_Y) + $corridor_half}]]

# =============================================================================
# pdn.tcl : slice power grid, M1/M2 rails, M5/M6 straps
# =============================================================================

# =============================================================================
# Supply connections
# =============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$}  -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$}  -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================

# The supply pins are the M6 straps, which the top's M7 straps land on.
# They are as wide as M6 allows, because the top's drop analysis feeds
# each pin shape at its middle and the current then runs along the strap
# to the nearest M7 crossings.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 0.513

# Rail ends. Rows stop beside the macros and at the core's edge, and there
# the regular straps can leave the M1/M2 rails running up to 4.8 um to their
# first via: a cluster of clock buffers at such an end, beside a stack macro,
# read 1.00% of static drop on VSS against the 0.8% limit (run
# signoff_clean_23), while straps every 2.7 um over the whole core did not
# route (run csu_slice_route_20, try f). So each row end that the regular
# pattern leaves more than 1.5 um from its nearest strap gets one strap pair
# of its own, 0.3 um inside the row. Strap centres lie at the core's x
# origin plus the offset, with VSS first and VDD one width plus spacing on.
set pdn_block   [ord::get_db_block]
set pdn_dbu     [$pdn_block getDbUnitsPerMicron]
set pdn_core_x0 [expr {[[$pdn_block getCoreArea] xMin] / double($pdn_dbu)}]
set strap_pitch  5.4
set strap_offset 0.300
set strap_pair   0.192
set stub_limit   1.5
set row_ends {}
foreach row [$pdn_block getRows] {
  set box [$row getBBox]
  dict set row_ends [format %.3f [expr {[$box xMin] / double($pdn_dbu)}]] left 1
  dict set row_ends [format %.3f [expr {[$box xMax] / double($pdn_dbu)}]] right 1
}
dict for {x sides} $row_ends {
  foreach side [dict keys $sides] {
    set k [expr {($x - $pdn_core_x0 - $strap_offset) / $strap_pitch}]
    if {$side eq "left"} {
      set stub [expr {$pdn_core_x0 + $strap_offset + ceil($k) * $strap_pitch + $strap_pair - $x}]
      set centre [expr {$x + 0.3}]
    } else {
      set stub [expr {$x - $pdn_core_x0 - $strap_offset - floor($k) * $strap_pitch}]
      set centre [expr {$x - 0.3 - $strap_pair}]
    }
    if {$stub > $stub_limit} {
      utl::info FLW 140 [format "rail end at x = %s um (%s): %.2f um to the regular straps, strap pair at %.3f um" \
        $x $side $stub $centre]
      add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
        -offset [format %.3f [expr {$centre - $pdn_core_x0}]] -number_of_straps 1
    }
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# =============================================================================
# SRAM grids
# =============================================================================

# Every SRAM stands upright, so its supply rails run on M4 across it. Its own
# M5 straps cross those rails and reach the core grid's M6.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY} \
  -halo {1.0 1.0 1.0 1.0} -cells {fakeram7_64x256 fakeram7_128x64}

add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

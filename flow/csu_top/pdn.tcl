# =============================================================================
# pdn.tcl : top power grid, band straps and M7-M9 mesh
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

# The band's rails climb through M5 and M6 straps to the M7 straps, which
# run the full height of the die and also land on the slices' M6 supply
# pins. M8 and M9 form the mesh under the bumps, and M9 is the pin layer,
# where the package feeds the grid. The drop analysis feeds each slice at
# the middle of each of its M6 pin shapes, so a slice's current enters the
# top's grid along its middle column and spreads through M7, M8 and M9 to
# the bumps. With 1.6 um straps on M8 every 25 um and on M9 every 50 um,
# the slices' supply fell 3.76% below the bumps (run signoff_csu_top_05),
# most of it on M8 and in the spread along the M6 pins. M8 and M9 now take
# straps as wide as they may be (2 um) every 10 um, and M7 a pair every
# 2.7 um. M9's pattern puts a ground strap under every ground bump column
# and a supply strap under every supply column. The derivation is in the
# specification's section on the power grid.
#
# The monitor keep-out's routing obstructions (floorplan.tcl) stop the
# straps and rails of M1 to M7 there, and pdngen trims each cut strap back
# to its last via. M8 and M9 pass over the keep-out whole, and the chip
# feeds the monitor from the M8 straps. The corridor lies between two M6
# strap pairs, so it cuts none.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7  -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 3.0   -pitch 10.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 3.0   -pitch 10.0 -offset 11.0

# The default via arrays break the cut spacing between M6 and M7 (V6) and
# between M8 and M9, so both connections take a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# =============================================================================
# Slice grids
# =============================================================================

# A slice brings its own grid up to its M6 supply pins. The core grid's M7
# straps cross them, and this grid only adds the vias.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells {csu_slice} \
  -orient {R0 MY MX R180}

add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

# =============================================================================
# Record bank grids
# =============================================================================

# The banks stand upright, so their supply rails run on M4 across them and
# their own M5 straps cross those rails and reach the core grid's M6.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells {fakeram_256x128} \
  -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}

add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0

add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M6}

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

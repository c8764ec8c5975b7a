# =============================================================================
# pre_final_report.tcl : M8 and M9 resistance for the drop analysis
# =============================================================================

# Values per um, from the platform's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# =============================================================================
# wire_rc.tcl : layer RC, with clock wires on M5
# =============================================================================

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The platform prices clock wires at 51 ohm/um, which is no layer of this
# stack. The tree is routed mostly on M5 (19 ohm/um), so it is estimated
# there. Note that the router's own estimates price the tree's trunks by
# their routing layers whatever this setting says.
set_wire_rc -clock -layer M5

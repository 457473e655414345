# ============================================================================
# layer_rc.tcl    Wire RC with M8, M9 and clock wire values
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops the flow's
# own drop analysis (PSM-0021) on a grid built on them. These are the
# extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The platform estimates clock wires at 51 ohm/um, more than any layer
# that the tree routes on. The band delay is balanced against the slices'
# insertion delay on these estimates, so clock wires are taken as M5.
set_wire_rc -clock -layer M5

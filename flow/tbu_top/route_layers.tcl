# ============================================================================
# route_layers.tcl    Layer ranges of signal and clock nets
# ============================================================================

# The ranges set at the floorplan are not kept in the database, and the
# global router then took clock nets down to M2 and M3.
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)

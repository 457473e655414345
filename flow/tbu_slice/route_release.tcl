# ============================================================================
# route_release.tcl    Merge loop released, global route timing
# ============================================================================

unset_dont_touch [get_nets $::merge_nets]

report_slice_timing "global route"
report_sram_clocks
report_hold_buffers

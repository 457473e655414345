# ============================================================================
# post_cts.tcl    Band delay on placement wires, constraints after the tree
# ============================================================================

source $::env(TOP_FLOW_DIR)/clock_balance.tcl

set_propagated_clock [all_clocks]
estimate_clock_wires

# The stages are set here on placement wires, and set again by the routing
# stage on its own global routes, which are the routes that detailed
# routing follows. A drift measured on a separate route in this stage did
# not hold in run T24, where the routing stage's new route left the worst
# group 116.5 ps early.
balance_band
report_band_skew "after the tree, placement wires"
detailed_placement

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------

# The port budgets count from the registers' mean arrival, which exists only
# now, so the constraints are read again.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_clock_wires
fix_clock_cells

# Timing is not repaired here. On placement wires the long clock wires read
# far from their routes (up to 139 ps in run T22), so the repair saw skews
# that the routes remove and made no progress in 1,100 iterations. The
# routing stage repairs setup and hold on its global routes once the stages
# are set there.
report_tns -max
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 3
  report_checks -path_delay min -scenes $corner -format end -group_path_count 3
}

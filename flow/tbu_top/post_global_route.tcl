# ============================================================================
# post_global_route.tcl    Band skew and slack on global routes
# ============================================================================

source $::env(TOP_FLOW_DIR)/clock_skew.tcl

estimate_parasitics -global_routing
report_band_skew "after global route"

report_tns -max
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 3
  report_checks -path_delay min -scenes $corner -format end -group_path_count 3
}

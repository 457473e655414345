# ============================================================================
# pre_global_route.tcl    Routing stage: layers, clock stages, repair
# ============================================================================

source $::env(TOP_FLOW_DIR)/route_layers.tcl
source $::env(TOP_FLOW_DIR)/clock_balance.tcl

# ----------------------------------------------------------------------------
# Clock stages on this stage's global routes
# ----------------------------------------------------------------------------

# Detailed routing follows the routes made here, so the delay stages are
# set again on them, right after the full route. Every stage edit reroutes
# only the short nets between a feed buffer and its chain, and the tap
# nets that cross the slice row keep their CUGR routes. A group within
# 5 ps of its target is left as it is.
proc ::top_after_full_route {} {
  set_propagated_clock [all_clocks]
  set ::clock_wires     global_routing
  set ::clock_tolerance 5.0
  estimate_clock_wires
  report_band_skew "on global routes, stages from the tree stage"

  balance_band
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental

  set ::clock_tree_built 1
  source $::env(TOP_SDC)
  set_propagated_clock [all_clocks]

  # Sign-off holds scan_en and test_mode constant in both of its modes, so
  # no path that it times starts at them. The flow's own mode leaves them
  # free for the hold repair of the shift paths, and setup repair spent
  # its first iterations on the scan enable nets in run T25.
  set_false_path -from [get_ports {scan_en test_mode}]
  estimate_clock_wires
  fix_clock_cells
  report_band_skew "on global routes, stages set again"
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Repair builds a net's buffer tree from its global route, and on CUGR's
# routes it stops now and then on a net whose route it can't follow to
# every pin (RSZ-0074 on 27 nets in run T24, although the router reported
# every pin covered, and again after a reroute of the net). repair_design
# only looks at slew, capacitance and fanout, so it works on placement
# wires, which need no route. repair_timing works on the global routes,
# and a net that stops it is kept out of it with dont_touch and left to
# the timing ECO stage after detailed routing. Each such net is listed in
# the log (FLW-0976).

proc find_named_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {\\ {}} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  utl::error FLW 974 "no net $name in the database"
}

if {[info commands ::top_repair_design] eq ""} {
  rename ::repair_design ::top_repair_design
  rename ::repair_timing ::top_repair_timing
}

# With placement wires the resizer keeps no incremental route of its own,
# so the router is told of the new nets here. Without that, the detailed
# placement that follows in the flow crashed in the router's callback on
# the first new buffer (signal 11 in GlobalRouter::addDirtyNet).
proc ::repair_design {args} {
  estimate_parasitics -placement
  global_route -start_incremental
  ::top_repair_design {*}$args
  global_route -end_incremental
  estimate_parasitics -global_routing
}

proc ::repair_timing {args} {
  for {set attempt 1} {$attempt <= 100} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {::top_repair_timing {*}$args} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![regexp {RSZ-0074\][^\n]*? and net '([^']+)'} $log line name]} {
      error $message
    }
    [find_named_net $name] setDoNotTouch 1
    utl::warn FLW 976 "repair_timing stopped on net $name, kept out of repair (attempt $attempt)"
    estimate_parasitics -global_routing
  }
  utl::error FLW 975 "repair_timing stopped on unfollowed routes 100 times"
}

# ============================================================================
# route_layers.tcl    Layer ranges and the global router of the top
# ============================================================================

# The ranges set at the floorplan are not kept in the database, and the
# global router then took clock nets down to M2 and M3.
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)

# CUGR routes the nets that cross the slice row on M7 over the slices,
# where FastRoute never goes. It leaves a few congested nets with guides
# that miss a pin, and the incremental router, which is FastRoute, can't
# restore those, so repair later fails on them (RSZ-0074). Every full route
# with -use_cugr is therefore followed by an incremental pass that routes
# those nets again. The flow's own stage calls global_route by name, so the
# command itself is wrapped.
if {[info commands ::top_global_route] eq ""} {
  rename ::global_route ::top_global_route

  proc ::global_route {args} {
    ::top_global_route {*}$args
    if {"-use_cugr" ni $args} {
      return
    }
    set block [ord::get_db_block]
    utl::teeStringBegin
    ::top_global_route -start_incremental
    set log [utl::teeStringEnd]
    set count 0
    foreach {line name} [regexp -all -inline {GRT-0304\][^\n]*? for net (\S+)\. } $log] {
      set net [$block findNet [string map {\\ {}} $name]]
      if {$net eq "NULL"} {
        utl::error FLW 972 "no net $name to route again"
      }
      # Reconnecting a pin marks the net for the incremental router.
      set iterm  [lindex [$net getITerms] 0]
      set inst   [$iterm getInst]
      set mterm  [[$iterm getMTerm] getName]
      $iterm disconnect
      [$inst findITerm $mterm] connect $net
      incr count
    }
    ::top_global_route -end_incremental
    utl::info FLW 971 "$count nets with uncovered pins routed again after CUGR"
    if {[info commands ::top_after_full_route] ne ""} {
      ::top_after_full_route
    }
  }
}

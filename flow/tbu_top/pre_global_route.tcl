# ============================================================================
# pre_global_route.tcl    Routing stage set-up: layers, CUGR, repair retry
# ============================================================================

source $::env(TOP_FLOW_DIR)/route_layers.tcl

# Now and then CUGR leaves a net whose route misses a pin without any
# GRT-0304 warning, and repair then stops on it (RSZ-0074 on a three-pin
# scan net in the routing stage of run T24). The repair commands are
# wrapped: on that error the net is routed again by the incremental
# router and the command runs again.
proc reroute_net {name} {
  set block [ord::get_db_block]
  set net   [$block findNet [string map {\\ {}} $name]]
  if {$net eq "NULL"} {
    utl::error FLW 974 "no net $name to route again"
  }
  ::top_global_route -start_incremental
  set iterm [lindex [$net getITerms] 0]
  set inst  [$iterm getInst]
  set mterm [[$iterm getMTerm] getName]
  $iterm disconnect
  [$inst findITerm $mterm] connect $net
  ::top_global_route -end_incremental
  estimate_parasitics -global_routing
}

foreach command {repair_design repair_timing} {
  if {[info commands ::top_$command] ne ""} {
    continue
  }
  rename ::$command ::top_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    for {set attempt 1} {$attempt <= 20} {incr attempt} {
      utl::teeStringBegin
      set failed [catch {::top_COMMAND {*}$args} message]
      set log [utl::teeStringEnd]
      if {!$failed} {
        return
      }
      if {![regexp {RSZ-0074\][^\n]*? and net '([^']+)'} $log line name]} {
        error $message
      }
      utl::warn FLW 973 "COMMAND stopped on net $name, routed again (attempt $attempt)"
      reroute_net $name
    }
    utl::error FLW 975 "COMMAND stopped on unrouted nets 20 times"
  }]
}

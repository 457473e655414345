# ============================================================================
# pre_global_route.tcl    Routing stage set-up: layers, CUGR, repair retry
# ============================================================================

source $::env(TOP_FLOW_DIR)/route_layers.tcl

# Now and then repair stops on a net whose global route it can't follow
# to every pin (RSZ-0074 on three-pin scan nets driven from a flop's QN in
# run T24), though the router reports the net as routed. The repair
# commands are wrapped. On that error the net is first routed again by the
# incremental router. If the error comes back on the same net, repair is
# kept off it with dont_touch, and the net is left to the timing ECO stage
# after detailed routing. Every such net is listed in the log (FLW-0973 and
# FLW-0976).

# The error message escapes brackets in a name, and the database keeps
# some names escaped (a bus bit of the slice ports) and some not.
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

proc reroute_net {name} {
  set net [find_named_net $name]
  ::top_global_route -start_incremental
  set iterm [lindex [$net getITerms] 0]
  set inst  [$iterm getInst]
  set mterm [[$iterm getMTerm] getName]
  $iterm disconnect
  [$inst findITerm $mterm] connect $net
  ::top_global_route -end_incremental
  estimate_parasitics -global_routing
}

set ::top_rerouted {}
foreach command {repair_design repair_timing} {
  if {[info commands ::top_$command] ne ""} {
    continue
  }
  rename ::$command ::top_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    for {set attempt 1} {$attempt <= 60} {incr attempt} {
      utl::teeStringBegin
      set failed [catch {::top_COMMAND {*}$args} message]
      set log [utl::teeStringEnd]
      if {!$failed} {
        return
      }
      if {![regexp {RSZ-0074\][^\n]*? and net '([^']+)'} $log line name]} {
        error $message
      }
      if {[dict exists $::top_rerouted $name]} {
        utl::warn FLW 976 "COMMAND stopped on net $name again, kept out of repair (attempt $attempt)"
        [find_named_net $name] setDoNotTouch 1
        continue
      }
      dict set ::top_rerouted $name 1
      utl::warn FLW 973 "COMMAND stopped on net $name, routed again (attempt $attempt)"
      reroute_net $name
    }
    utl::error FLW 975 "COMMAND stopped on unrouted nets 60 times"
  }]
}

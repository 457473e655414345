# ============================================================================
# eco_route.tcl    Routing of the nets that the top ECO changed
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_repair.odb 5_4_eco_repair.sdc
source $::env(LAYER_PARASITICS_FILE)
source $::env(TOP_FLOW_DIR)/eco_reports.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------

# Only the changed nets lose their wires. Every other net keeps its wires
# and guides, and the detailed router rips up those that the new cells
# block. Removing every signal wire took the detailed router 71 minutes on
# T25, and the incremental global router, which is FastRoute, can't take
# the nets that cross the slice row over the slices on M7. Reconnecting a
# pin marks a net for the incremental global router.
source $::env(TOP_FLOW_DIR)/route_layers.tcl
global_route -start_incremental

set file [open $::env(RESULTS_DIR)/5_4_eco_nets.txt]
set names [split [string trim [read $file]] "\n"]
close $file
set destroyed 0
set created 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 772 "changed net $name is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      set inst  [$iterm getInst]
      set mterm [[$iterm getMTerm] getName]
      $iterm disconnect
      [$inst findITerm $mterm] connect $net
    }
    continue
  }

  # A net that the repair session created is unknown to the incremental
  # router, which then leaves it without guides (all 161 new nets of T26E,
  # which the detailed router left unrouted). It is made again here, so
  # that the router sees it created.
  if {[llength [$net getBTerms]] > 0} {
    utl::error FLW 781 "new net $name has a port"
  }
  set sig_type [$net getSigType]
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getInst] [[$iterm getMTerm] getName]
  }
  odb::dbNet_destroy $net
  set net [odb::dbNet_create $block $name]
  $net setSigType $sig_type
  foreach {inst mterm} $pins {
    [$inst findITerm $mterm] connect $net
  }
  incr created
}
utl::info FLW 766 "[llength $names] changed nets, $destroyed of them had wires and lost them, $created made again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt

set unguided {}
foreach name $names {
  set net [$block findNet $name]
  if {[llength [$net getGuides]] == 0} {
    lappend unguided $name
  }
}
if {[llength $unguided] > 0} {
  utl::error FLW 782 "[llength $unguided] changed nets have no guides: [lrange $unguided 0 9]"
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The detailed router can stop with DRT-1231 on a pin of a net that kept its
# wires. That net then loses its wires too and the route starts again, and
# the log names it.
proc route_details {} {
  set block [ord::get_db_block]
  set restarts 0
  while 1 {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin]
        || [incr restarts] > $::env(TOP_ECO_ROUTE_RESTARTS)} {
      utl::error FLW 767 "detailed route failed after $restarts restarts: $message"
    }
    set slash [string last / $pin]
    set inst  [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set net   [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {[$net getWire] eq "NULL"} {
      utl::error FLW 771 "DRT-1231 on $pin, whose net [$net getName] has no wires"
    }
    utl::warn FLW 768 "DRT-1231 on $pin: wires of [$net getName] removed, route restarted"
    odb::dbWire_destroy [$net getWire]
  }
}
route_details

set iteration 0
while {[check_antennas] && $iteration < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  route_details
  incr iteration
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed -verbose]} {
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_unrouted.odb
  utl::error FLW 770 "the ECO left unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The extraction orders every net's wires into joined paths with stacked
# vias, which the DEF writer and reader don't carry through unchanged (T26F:
# 37,357 M2 minimum-area markers in sign-off's routing check, and two M2 jog
# stubs drawn 6 nm short in the GDS). The database is therefore written
# before it.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# The constraints are those that the repair session wrote, with the port
# budgets of the built tree and the scan ports left out.
extract_wires $::env(RESULTS_DIR)/5_4_eco_after.spef
report_corners after
clock_pins_over typical $::env(TOP_ECO_CLOCK_SLEW_LIMIT)

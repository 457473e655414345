# ============================================================================
# timing_eco.tcl    Slew, hold and setup repair of the routed top
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TOP_ECO_DB)
source $::env(LAYER_PARASITICS_FILE)
source $::env(TOP_FLOW_DIR)/eco_reports.tcl

set block [ord::get_db_block]

# The routed top's parasitics come from the flow's final report. With an
# extraction run on the database here, the detailed router later met the
# kept wires of every net as violations (203,000 a fifth of the way into
# its first pass on T26, in this session and in a routing session of its
# own alike). Without it, the same pass read 3.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(TOP_ECO_SPEF)
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port budgets count from the mean arrival at the built tree, so the
# constraints are read once the extracted parasitics are in.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_dont_use $::env(DONT_USE_CELLS)

# Sign-off holds scan_en and test_mode constant in both of its modes, so no
# path that it times starts at them. The flow's own mode leaves them free,
# and the repair would otherwise buffer their paths for nothing.
set_false_path -from [get_ports {scan_en test_mode}]

report_corners before

# ----------------------------------------------------------------------------
# Held clock network
# ----------------------------------------------------------------------------

# The nets and the cells that drive them are held. The registers and
# slices on the leaves are not, because the resizer cannot buffer a net in
# front of a held cell, and the check of changed nets below stops the stage
# if one of them was resized.
set clock_nets {}
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  lappend clock_nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set clock_cells [[$iterm getInst] getName] [$iterm getInst]
    }
  }
}
if {[llength $clock_nets] == 0} {
  utl::error FLW 762 "no clock nets found"
}
foreach net $clock_nets {
  $net setDoNotTouch 1
}
dict for {name inst} $clock_cells {
  $inst setDoNotTouch 1
}
utl::info FLW 763 "held: [llength $clock_nets] clock nets and the [dict size $clock_cells] cells that drive them"

# ----------------------------------------------------------------------------
# Layout snapshot
# ----------------------------------------------------------------------------

remove_fillers

proc cell_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set pins_before {}
set wired_before 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set pins_before [$net getName] [lsort $pins]
  if {[$net getWire] ne "NULL"} {
    incr wired_before
  }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The resizer estimates each net that it changes from its placement, and the
# others keep their extracted parasitics.
est::set_parasitics_src placement

# ----------------------------------------------------------------------------
# Clock pins over the slew limit
# ----------------------------------------------------------------------------

# A register fixed apart from the others of its leaf can sit at the far end
# of a long leaf wire whose slew there is over the limit (T26: the port 0
# reset synchronizer's second stage, 62.9 ps at the typical corner, fixed in
# the top row 90 um from the rest of its leaf while its first stage is on
# another leaf beside it). Such a pin moves to the nearest leaf buffer of
# its clock, and both leaf nets are then rerouted. The pin's arrival changes
# by the difference of the two leaves, which the repair below times.
set clock_slew_target [expr {$::env(TOP_ECO_CLOCK_SLEW_LIMIT) * (1.0 - $::env(TOP_ECO_SLEW_MARGIN) / 100.0)}]
set slow_clock_pins [clock_pins_over typical $clock_slew_target]

proc pin_clocks {pin} {
  set names {}
  foreach clock [get_property [get_pins $pin] clocks] {
    lappend names [get_name $clock]
  }
  lsort -unique $names
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}

set leaf_drivers {}
foreach net $clock_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match clkbuf_leaf_* [[$iterm getInst] getName]]} {
      lappend leaf_drivers $iterm
    }
  }
}

set moved_clock_nets {}
dict for {name slew} $slow_clock_pins {
  set slash [string last / $name]
  set inst  [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  set net   [$iterm getNet]
  if {[dict exists $clock_cells [$inst getName]]} {
    utl::warn FLW 779 "clock pin $name, [format %.1f $slew] ps at typical: its cell drives a held clock net and stays"
    continue
  }
  set clocks [pin_clocks $name]
  lassign [iterm_xy $iterm] x y
  set best ""
  set best_distance ""
  foreach driver $leaf_drivers {
    set driver_name [[$driver getInst] getName]/[[$driver getMTerm] getName]
    if {[pin_clocks $driver_name] ne $clocks} {
      continue
    }
    lassign [iterm_xy $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq "" || [$best getNet] eq $net} {
    utl::warn FLW 777 "clock pin $name, [format %.1f $slew] ps at typical: no nearer leaf buffer of its clock"
    continue
  }
  set new_net [$best getNet]
  $net setDoNotTouch 0
  $new_net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $new_net
  $net setDoNotTouch 1
  $new_net setDoNotTouch 1
  dict set moved_clock_nets [$net getName] 1
  dict set moved_clock_nets [$new_net getName] 1
  utl::info FLW 778 "clock pin $name, [format %.1f $slew] ps at typical: moved from [$net getName] to [$new_net getName], [format %.1f [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]] um from its driver"
}

repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN) -cap_margin $::env(TOP_ECO_CAP_MARGIN) -verbose

# On a routed design, repair_timing takes every net that it changes from
# the global router. On T19 that stopped with GRT-0703 after repair_design
# and crashed in setup repair, so the routed check is hidden during the
# repair and changed nets are estimated from placement here too.
rename design_is_routed design_is_routed_held
proc design_is_routed {args} {
  return 0
}
repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN) \
  -repair_tns $::env(TOP_ECO_TNS_END_PERCENT) -skip_buffer_removal -verbose
repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN) -cap_margin $::env(TOP_ECO_CAP_MARGIN) -verbose

# repair_design judges a driver by its own output, and leaves a net whose
# wire alone breaks the limit at the far loads (112 um across the slice row
# in u_tile_control in T19). Such a net gets a strong buffer beside its
# driver.
set long_nets {}
foreach corner $::env(CORNERS) {
  set pins [electrical_violations $corner $::env(REPORTS_DIR)/eco_wires_${corner}_electrical.rpt]
  foreach pin [dict get $pins slew] {
    set net [get_nets -of_objects [get_pins $pin]]
    if {![[sta::sta_to_db_net $net] isDoNotTouch]} {
      dict set long_nets [get_full_name $net] $net
    }
  }
}
set micron [$block getDbUnitsPerMicron]
dict for {name net} $long_nets {
  foreach pin [get_pins -of_objects $net -filter "direction == output"] {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    set location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
    insert_buffer -buffer_cell $::env(TOP_ECO_WIRE_BUFFER) -net $name \
      -buffer_name eco_wire -net_name eco_wire -location $location
  }
}
utl::info FLW 769 "[dict size $long_nets] long nets buffered at their drivers"

repair_timing -hold -setup_margin 0 -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -verbose
rename design_is_routed ""
rename design_is_routed_held design_is_routed
report_corners repair
clock_pins_over typical $clock_slew_target

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# A Vt swap keeps the footprint and every pin shape, so a swapped cell keeps
# its place. Only new and resized cells move: every other cell is locked for
# the detailed placement and released after it.
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  list [$master getWidth] [$master getHeight] [lsort $shapes]
}

proc same_footprint {old_name new_name} {
  set db [ord::get_db]
  expr {[pin_shapes [$db findMaster $old_name]] eq [pin_shapes [$db findMaster $new_name]]}
}

set added   0
set resized 0
set swapped 0
set changed_cells {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
    dict set changed_cells $name 1
    continue
  }
  set old_master [lindex [dict get $cells_before $name] 0]
  set master [[$inst getMaster] getName]
  if {$old_master ne $master} {
    if {![same_footprint $old_master $master]} {
      incr resized
      dict set changed_cells $name 1
      continue
    }
    incr swapped
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
dict for {name state} $cells_before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && ![dict exists $changed_cells $name]
      && [lrange [cell_state $inst] 1 2] ne [lrange $state 1 2]} {
    incr moved
    dict set changed_cells $name 1
  }
}
set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]
utl::info FLW 764 "$added cells added, $resized resized, $swapped swapped in place, $removed removed, $moved others moved"

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------

# A net has changed when its pins changed or one of its cells was added,
# resized or moved. Of the held clock nets, only those whose pins moved to
# another leaf above may be among them.
set changed_nets 0
set changed_net_names {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins {}
  set touched {}
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    lappend pins $inst_name/[[$iterm getMTerm] getName]
    if {[dict exists $changed_cells $inst_name]} {
      lappend touched $inst_name
    }
  }
  if {[llength $touched] == 0 && [dict exists $pins_before $name]
      && [lsort $pins] eq [dict get $pins_before $name]} {
    continue
  }
  if {[$net getSigType] eq "CLOCK" && ![dict exists $moved_clock_nets $name]} {
    utl::error FLW 765 "the ECO changed clock net $name at $touched"
  }
  incr changed_nets
  dict set changed_net_names $name 1
}
utl::info FLW 773 "$changed_nets changed nets of the $wired_before that were wired"

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

# The routing runs in a session of its own, on the written database.
foreach net $clock_nets {
  $net setDoNotTouch 0
}
dict for {name inst} $clock_cells {
  $inst setDoNotTouch 0
}

set file [open $::env(RESULTS_DIR)/5_4_eco_nets.txt w]
foreach name [lsort [dict keys $changed_net_names]] {
  puts $file $name
}
close $file

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_repair.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco_repair.sdc

# ============================================================================
# post_cts.tcl    Band delay, constraints after the tree, repair
# ============================================================================

source $::env(TOP_FLOW_DIR)/clock_skew.tcl

set block [ord::get_db_block]

set_propagated_clock [all_clocks]

# The stages are set on placement wires, first to a common target and
# then again to that target less each group's drift on global routes.
set ::clock_wires placement
set ::clock_tolerance 0.0

proc estimate_clock_wires {} {
  estimate_parasitics -$::clock_wires
}

proc start_clock_edit {} {
  if {$::clock_wires eq "global_routing"} {
    global_route -start_incremental
  }
}

proc end_clock_edit {} {
  if {$::clock_wires eq "global_routing"} {
    global_route -end_incremental
  }
  estimate_clock_wires
}

estimate_clock_wires

# A stage is made in the database and placed on its loads, for detailed
# placement to legalize. The wires must be estimated again before the next
# measurement, because the driving net keeps its old estimate until then.
# Without that, a stage in front of a column root read 44 ps early.
proc add_delay_stage {load_pins cell name} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 984 "no master $cell for the clock delay stages"
  }
  set loads {}
  foreach pin $load_pins {
    lappend loads [pin_iterm $pin]
  }
  set input_net [[lindex $loads 0] getNet]
  set stage     [odb::dbInst_create $block $master $name]
  set net       [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$stage findITerm A] connect $input_net
  [$stage findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  set box [[lindex $loads 0] getBBox]
  $stage setLocation [$box xMin] [$box yMin]
  $stage setPlacementStatus PLACED
}

# The stage just put in front of the load pins is taken out by hand, since
# remove_buffers strips every buffer when its argument matches nothing.
proc stage_driving {load_pins} {
  foreach iterm [[[pin_iterm [lindex $load_pins 0]] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 983 "no cell drives [get_full_name [lindex $load_pins 0]]"
}

proc remove_delay_stage {load_pins} {
  start_clock_edit
  set stage     [stage_driving $load_pins]
  set stage_net [[$stage findITerm Y] getNet]
  set input_net [[$stage findITerm A] getNet]
  foreach iterm [$stage_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $stage_net
  end_clock_edit
}

# Worst error over both corners of a group's mean against its targets
proc arrival_error {pins targets} {
  set worst 0.0
  set errors {}
  foreach corner {slow fast} {
    set error [expr {[mean_arrival $pins $corner] - [dict get $targets $corner]}]
    lappend errors $error
    if {abs($error) > abs($worst)} {
      set worst $error
    }
  }
  return [list $worst {*}$errors]
}

# Stages go in at the head of the chain. The first one can add less than
# it takes off the tap by its smaller input, so the second one gives the
# delay of a stage. While both corners are early, part of the count that
# this delay asks for goes in at once. A stage that leaves both corners
# early stays. One that makes either corner late stays only if it lowers
# the worst error of the two, since a single stage in front of a slice clock
# pin can overshoot by 30 ps.
proc delay_to_targets {sinks root_pins targets prefix} {
  lassign [arrival_error $sinks $targets] worst slow_error fast_error
  set cell  $::env(TOP_CLOCK_DELAY_CELL)
  set head  $root_pins
  set count 0
  while {[[ord::get_db_block] findInst ${prefix}_$count] ne "NULL"} {
    set head [get_pins ${prefix}_$count/A]
    incr count
  }
  set first $count
  set slow_step 0.0
  set fast_step 0.0
  while {$slow_error < -$::clock_tolerance || $fast_error < -$::clock_tolerance} {
    set both_early [expr {$slow_error < 0 && $fast_error < 0}]
    set bulk 1
    if {$both_early && $slow_step > 0 && $fast_step > 0} {
      set bulk [expr {max(1, int(0.7 * min(-$slow_error / $slow_step, -$fast_error / $fast_step)))}]
    }
    if {$count + $bulk > $::env(TOP_CLOCK_DELAY_STAGES_MAX)} {
      utl::error FLW 981 "$prefix needs more than $count delay stages"
    }
    start_clock_edit
    for {set index 0} {$index < $bulk} {incr index} {
      add_delay_stage $head $cell ${prefix}_$count
      set previous $head
      set head [get_pins ${prefix}_$count/A]
      incr count
    }
    end_clock_edit
    lassign [arrival_error $sinks $targets] next slow_next fast_next
    if {$count - $first == 2} {
      set slow_step [expr {$slow_next - $slow_error}]
      set fast_step [expr {$fast_next - $fast_error}]
    }
    set still_early [expr {$slow_next < 0 && $fast_next < 0}]
    if {!$still_early && abs($next) >= abs($worst)} {
      remove_delay_stage $previous
      incr count -1
      break
    }
    lassign [list $next $slow_next $fast_next] worst slow_error fast_error
  }
  utl::info FLW 982 [format "%s: %d stages of %s (%d new) on %s wires, error %.1f ps at slow, %.1f ps at fast" \
    $prefix $count $cell [expr {$count - $first}] $::clock_wires $slow_error $fast_error]
}

# ----------------------------------------------------------------------------
# Band registers after the slices' boundary registers
# ----------------------------------------------------------------------------

# Clock arrivals of every balanced group on the present wires: the band
# column groups, each slice's boundary registers (its clock pin plus the
# insertion delay), the band as a whole and the aclk registers
proc band_arrivals {} {
  update_arrivals
  set arrivals {}
  foreach corner {slow fast} {
    dict for {group pins} [column_sinks] {
      dict set arrivals $group $corner [mean_arrival $pins $corner]
    }
    for {set column 0} {$column < 8} {incr column} {
      dict set arrivals slice$column $corner \
        [expr {[clock_arrival [get_pins u_slice$column/clk] $corner] + [slice_insertion $corner]}]
    }
    dict set arrivals band $corner [mean_arrival [clock_sinks clk band] $corner]
    dict set arrivals aclk $corner [mean_arrival [clock_sinks aclk band] $corner]
  }
  return $arrivals
}

# Difference of two sets of arrivals, key by key and corner by corner
proc arrival_drift {later earlier} {
  set drift {}
  dict for {key corners} $later {
    foreach corner {slow fast} {
      dict set drift $key $corner \
        [expr {[dict get $corners $corner] - [dict get $earlier $key $corner]}]
    }
  }
  return $drift
}

# Targets of one group on the present wires: the common target less what
# the later wires will add to that group
proc shifted_targets {targets drift key} {
  set shifted {}
  foreach corner {slow fast} {
    set shift 0.0
    if {[dict exists $drift $key $corner]} {
      set shift [expr {$shift + [dict get $drift $key $corner]}]
    }
    dict set shifted $corner [expr {[dict get $targets $corner] - $shift}]
  }
  return $shifted
}

# The band registers must be clocked with the slices' boundary registers,
# which sit one slice insertion delay after the slice clock pin. Every band
# group and every slice boundary is brought to one target, the latest of
# them, so that paths between columns see no skew either. A group's stages
# go in front of its root and a slice's in front of its clock pin, below
# the tap that they share. Where a drift is given, each group is balanced
# on the present wires to the target less its own drift, so that it meets
# the target on the wires that the drift was measured on.
proc balance_band {{drift {}}} {
  set arrivals [band_arrivals]
  set groups [column_sinks]
  set targets {}
  foreach corner {slow fast} {
    set latest 0.0
    dict for {key corners} $arrivals {
      if {$key eq "band" || $key eq "aclk"} {
        continue
      }
      set arrival [dict get $corners $corner]
      if {[dict exists $drift $key $corner]} {
        set arrival [expr {$arrival + [dict get $drift $key $corner]}]
      }
      set latest [expr {max($latest, $arrival)}]
    }
    dict set targets $corner $latest
  }
  utl::info FLW 985 [format "band and slice boundary target %.1f ps at slow, %.1f ps at fast" \
    [dict get $targets slow] [dict get $targets fast]]

  for {set column 0} {$column < 8} {incr column} {
    foreach side {south north} {
      set group ${column}_$side
      if {![dict exists $groups $group]} {
        continue
      }
      delay_to_targets [dict get $groups $group] [get_pins clk_column_root_$group/A] \
        [shifted_targets $targets $drift $group] clk_column_delay_$group
    }
    set slice_pin [get_pins u_slice$column/clk]
    set pin_targets {}
    foreach corner {slow fast} {
      dict set pin_targets $corner [expr {[dict get $targets $corner] - [slice_insertion $corner]}]
    }
    delay_to_targets [list $slice_pin] [list $slice_pin] \
      [shifted_targets $pin_targets $drift slice$column] u_slice${column}_clock_delay
  }

  # aclk and clk are edge aligned at their pins, so the aclk tree is delayed
  # to the band registers' latency for the crossings between them.
  set block [ord::get_db_block]
  set axi_root_pins {}
  foreach iterm [[[$block findBTerm aclk] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend axi_root_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set band_targets {}
  foreach corner {slow fast} {
    set band [mean_arrival [clock_sinks clk band] $corner]
    if {[dict exists $drift band $corner]} {
      set band [expr {$band + [dict get $drift band $corner]}]
    }
    dict set band_targets $corner $band
  }
  delay_to_targets [clock_sinks aclk band] $axi_root_pins \
    [shifted_targets $band_targets $drift aclk] aclk_delay
}

balance_band
report_band_skew "after the tree, placement wires"
set placed_arrivals [band_arrivals]

# The stages are legalized before the global routes are made. The trunk
# is FIRM and stays.
detailed_placement
source $::env(TOP_FLOW_DIR)/route_layers.tcl
global_route {*}$::env(TOP_GLOBAL_ROUTE_ARGS)
set ::clock_wires global_routing
estimate_clock_wires
report_band_skew "on global routes"

# On placement wires alone, the column groups drifted apart by up to 118 ps
# on global routes, since a north root's feed from the tap below the row is
# routed round the slice through a channel. Balancing stage by stage on
# global routes costs an incremental route each and took 1.5 hours, so the
# drift of each group is measured once and the stages are set again on
# placement wires against targets less that drift. A group within 5 ps of
# its target is left as it is.
set drift [arrival_drift [band_arrivals] $placed_arrivals]
dict for {key corners} $drift {
  utl::info FLW 986 [format "clock drift on global routes %-8s %6.1f ps at slow, %6.1f ps at fast" \
    $key [dict get $corners slow] [dict get $corners fast]]
}
set ::clock_wires placement
estimate_clock_wires
set ::clock_tolerance 5.0
balance_band $drift
detailed_placement

# The stages just set would be routed round the slices again by the
# incremental router, and a second CUGR route in one session counts the
# first one's usage again (17,921 overflow and GRT-0076 in run T22). So the
# tree is reported on placement wires here, and the routing stage routes the
# whole design afresh.
report_band_skew "after the tree, placement wires"

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------

# The port budgets count from the registers' mean arrival, which exists only
# now, so the constraints are read again.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_clock_wires

# ----------------------------------------------------------------------------
# Clock cells held
# ----------------------------------------------------------------------------

# No later legalization may move a clock cell, since the incremental router
# would take its nets round the slices again.
set clock_cells 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus FIRM
      incr clock_cells
    }
  }
}
utl::info FLW 987 "$clock_cells clock cells fixed"

# Timing is not repaired here. On placement wires every group is early by
# the drift that it gains on the routes (up to 139 ps in run T22), so the
# repair saw skews that the routes remove and made no progress in 1,100
# iterations. The routing stage repairs setup and hold on its CUGR routes,
# where the drift is in the clock arrivals.
report_tns -max
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 3
  report_checks -path_delay min -scenes $corner -format end -group_path_count 3
}

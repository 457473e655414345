# ============================================================================
# clock_balance.tcl    Delay stages that level the band and slice clocks
# ============================================================================

source $::env(TOP_FLOW_DIR)/clock_skew.tcl

# The wires that the stages are judged on: placement in the tree stage,
# global routes in the routing stage. Hooks are sourced inside a procedure,
# so what the procedures share is global.
set ::clock_wires     placement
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

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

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
proc remove_delay_stage {load_pins} {
  set stage {}
  foreach iterm [[[pin_iterm [lindex $load_pins 0]] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set stage [$iterm getInst]
    }
  }
  if {$stage eq ""} {
    utl::error FLW 983 "no cell drives [get_full_name [lindex $load_pins 0]]"
  }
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
}

# Head of a chain: the input of its first stage, or its root pins
proc chain_head {prefix root_pins} {
  set head  $root_pins
  set count 0
  while {[[ord::get_db_block] findInst ${prefix}_$count] ne "NULL"} {
    set head [get_pins ${prefix}_$count/A]
    incr count
  }
  return [list $head $count]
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

# ----------------------------------------------------------------------------
# Balancing
# ----------------------------------------------------------------------------

# Each chain is {prefix sinks root_pins targets}. Stages go in at the head
# of a chain. The first one can add less than it takes off the feed by its
# smaller input, so the second one gives the delay of a stage. While both
# corners are early, part of the count that this delay asks for goes in at
# once. A stage that leaves both corners early stays. One that makes either
# corner late stays only if it lowers the worst error of the two, since a
# single stage in front of a slice clock pin can overshoot by 30 ps.
#
# The chains hang from separate feeds and do not load each other, so every
# chain takes its stages in the same round and the wires are estimated
# once a round. One stage at a time took 1.5 hours on run T24.
proc balance_chains {chains} {
  set cell $::env(TOP_CLOCK_DELAY_CELL)
  set active {}
  foreach chain $chains {
    lassign $chain prefix sinks root_pins targets
    lassign [chain_head $prefix $root_pins] head count
    lassign [arrival_error $sinks $targets] worst slow_error fast_error
    dict set state $prefix [dict create sinks $sinks root_pins $root_pins targets $targets \
      count $count first $count slow_step 0.0 fast_step 0.0 \
      worst $worst slow_error $slow_error fast_error $fast_error previous {}]
    lappend active $prefix
  }

  for {set round 1} {[llength $active]} {incr round} {
    set adding {}
    foreach prefix $active {
      set chain [dict get $state $prefix]
      dict with chain {
        if {$slow_error >= -$::clock_tolerance && $fast_error >= -$::clock_tolerance} {
          continue
        }
        set both_early [expr {$slow_error < 0 && $fast_error < 0}]
        set bulk 1
        if {$both_early && $slow_step > 0 && $fast_step > 0} {
          set bulk [expr {max(1, int(0.7 * min(-$slow_error / $slow_step, -$fast_error / $fast_step)))}]
        }
        if {$count + $bulk > $::env(TOP_CLOCK_DELAY_STAGES_MAX)} {
          utl::error FLW 981 "$prefix needs more than $count delay stages"
        }
      }
      lappend adding $prefix $bulk
    }
    if {![llength $adding]} {
      break
    }

    start_clock_edit
    foreach {prefix bulk} $adding {
      set head [lindex [chain_head $prefix [dict get $state $prefix root_pins]] 0]
      set count [dict get $state $prefix count]
      for {set index 0} {$index < $bulk} {incr index} {
        add_delay_stage $head $cell ${prefix}_$count
        dict set state $prefix previous $head
        set head [get_pins ${prefix}_$count/A]
        incr count
      }
      dict set state $prefix count $count
    }
    end_clock_edit

    set active {}
    set removals {}
    foreach {prefix bulk} $adding {
      set chain [dict get $state $prefix]
      dict with chain {
        lassign [arrival_error $sinks $targets] next slow_next fast_next
        if {$count - $first == 2} {
          set slow_step [expr {$slow_next - $slow_error}]
          set fast_step [expr {$fast_next - $fast_error}]
        }
        set still_early [expr {$slow_next < 0 && $fast_next < 0}]
        if {!$still_early && abs($next) >= abs($worst)} {
          lappend removals $previous
          incr count -1
        } else {
          lassign [list $next $slow_next $fast_next] worst slow_error fast_error
          lappend active $prefix
        }
      }
      dict set state $prefix $chain
    }
    if {[llength $removals]} {
      start_clock_edit
      foreach pins $removals {
        remove_delay_stage $pins
      }
      end_clock_edit
    }
    if {$round >= 40} {
      utl::error FLW 980 "delay stages not settled after $round rounds: $active"
    }
  }

  dict for {prefix chain} $state {
    dict with chain {
      utl::info FLW 982 [format "%s: %d stages of %s (%d new) on %s wires, error %.1f ps at slow, %.1f ps at fast" \
        $prefix $count $cell [expr {$count - $first}] $::clock_wires $slow_error $fast_error]
    }
  }
}

# ----------------------------------------------------------------------------
# Band registers after the slices' boundary registers
# ----------------------------------------------------------------------------

# Clock arrivals of every balanced group on the present wires: the band
# column groups and each slice's boundary registers (its clock pin plus
# the insertion delay)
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
  }
  return $arrivals
}

# The band registers must be clocked with the slices' boundary registers,
# which sit one slice insertion delay after the slice clock pin. Every band
# group and every slice boundary is brought to one target, the latest of
# them, so that paths between columns see no skew either. A group's stages
# go in front of its root and a slice's in front of its clock pin, below
# the feeds.
proc balance_band {} {
  set arrivals [band_arrivals]
  set groups [column_sinks]
  set targets {}
  foreach corner {slow fast} {
    set latest 0.0
    dict for {key corners} $arrivals {
      set latest [expr {max($latest, [dict get $corners $corner])}]
    }
    dict set targets $corner $latest
  }
  utl::info FLW 985 [format "band and slice boundary target %.1f ps at slow, %.1f ps at fast" \
    [dict get $targets slow] [dict get $targets fast]]

  set chains {}
  for {set column 0} {$column < 8} {incr column} {
    foreach side {south north} {
      set group ${column}_$side
      if {[dict exists $groups $group]} {
        lappend chains [list clk_column_delay_$group [dict get $groups $group] \
          [get_pins clk_column_root_$group/A] $targets]
      }
    }
    set slice_pin [get_pins u_slice$column/clk]
    set pin_targets {}
    foreach corner {slow fast} {
      dict set pin_targets $corner [expr {[dict get $targets $corner] - [slice_insertion $corner]}]
    }
    lappend chains [list u_slice${column}_clock_delay [list $slice_pin] [list $slice_pin] $pin_targets]
  }
  balance_chains $chains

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
    dict set band_targets $corner [mean_arrival [clock_sinks clk band] $corner]
  }
  balance_chains [list [list aclk_delay [clock_sinks aclk band] $axi_root_pins $band_targets]]
}

# No later legalization may move a clock cell, since the incremental router
# would route its nets again.
proc fix_clock_cells {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        incr count
      }
    }
  }
  utl::info FLW 987 "$count clock cells fixed"
}

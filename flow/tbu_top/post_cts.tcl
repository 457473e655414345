# ============================================================================
# post_cts.tcl    Band delay, constraints after the tree, repair
# ============================================================================

source $::env(TOP_FLOW_DIR)/clock_skew.tcl

set block [ord::get_db_block]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc pin_iterm {pin} {
  set name [get_full_name $pin]
  set split [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$split - 1}]]]
  return [$inst findITerm [string range $name [expr {$split + 1}] end]]
}

proc add_delay_stage {load_pins cell name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[pin_iterm [lindex $load_pins 0]] getBBox]
  set x   [expr {([$box xMin] + [$box xMax]) / 2}]
  set y   [expr {([$box yMin] + [$box yMax]) / 2}]
  insert_buffer -buffer_cell $cell -load_pins $load_pins -buffer_name $name -net_name ${name}_net \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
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
  estimate_parasitics -placement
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

# Stages go in front of the root, coarse cells first and then fine ones.
# Each new stage is put at the head of the chain, so that most stages drive
# one stage input. One stage of a cell is measured, part of the count that
# its delay asks for is put in at once, and the rest one at a time with a
# measurement after each. Coarse stages stop short of the targets, and fine
# ones stop when the worst error of the two corners no longer falls.
proc delay_to_targets {sinks root_pins targets prefix} {
  lassign [arrival_error $sinks $targets] worst slow_error fast_error
  set head  $root_pins
  set total 0
  set cells $::env(TOP_CLOCK_DELAY_CELLS)
  foreach cell $cells {
    set fine  [expr {$cell eq [lindex $cells end]}]
    set count 0
    set slow_step 0.0
    set fast_step 0.0
    while {($slow_error < 0 && $fast_error < 0) || ($fine && ($slow_error < 0 || $fast_error < 0))} {
      if {$total >= $::env(TOP_CLOCK_DELAY_STAGES_MAX)} {
        utl::error FLW 981 "$prefix needs more than $total delay stages"
      }
      set bulk 1
      if {$count == 1 && $slow_step > 0 && $fast_step > 0} {
        set bulk [expr {max(1, int(0.6 * min(-$slow_error / $slow_step, -$fast_error / $fast_step)))}]
      }
      set previous [list $head $worst $slow_error $fast_error]
      for {set index 0} {$index < $bulk} {incr index} {
        add_delay_stage $head $cell ${prefix}_$total
        set head [get_pins [[stage_driving $head] getName]/A]
        incr total
        incr count
      }
      lassign [arrival_error $sinks $targets] worst slow_next fast_next
      if {$count == $bulk} {
        set slow_step [expr {($slow_next - $slow_error) / $bulk}]
        set fast_step [expr {($fast_next - $fast_error) / $bulk}]
      }
      set slow_error $slow_next
      set fast_error $fast_next
      set overshoot [expr {$slow_error > 0 || $fast_error > 0}]
      if {$bulk == 1 && (($fine && abs($worst) >= abs([lindex $previous 1])) || (!$fine && $overshoot))} {
        remove_delay_stage [lindex $previous 0]
        set head [lindex $previous 0]
        incr total -1
        incr count -1
        lassign [lrange $previous 1 end] worst slow_error fast_error
        break
      }
    }
    utl::info FLW 982 [format "%s: %d stages of %s, error %.1f ps at slow, %.1f ps at fast" \
      $prefix $count $cell $slow_error $fast_error]
  }
}

# ----------------------------------------------------------------------------
# Band registers after the slices' boundary registers
# ----------------------------------------------------------------------------

# The band registers must be clocked with the slices' boundary registers,
# which sit one slice insertion delay after the slice clock pins. The band
# root is delayed to the latest slice, and each slice pin then gets stages
# of its own up to the band registers' mean less the insertion delay.
set slices [clock_sinks clk slices]
set band   [clock_sinks clk band]
update_arrivals
set targets {}
foreach corner {slow fast} {
  set latest 0.0
  foreach pin $slices {
    set latest [expr {max($latest, [clock_arrival $pin $corner])}]
  }
  dict set targets $corner [expr {$latest + [slice_insertion $corner]}]
}
delay_to_targets $band [get_pins clk_band_root/A] $targets clk_band_delay

set targets {}
foreach corner {slow fast} {
  dict set targets $corner [expr {[mean_arrival $band $corner] - [slice_insertion $corner]}]
}
foreach pin $slices {
  set name [get_full_name [get_cells -of_objects $pin]]
  delay_to_targets [list $pin] [list $pin] $targets ${name}_clock_delay
}

# ----------------------------------------------------------------------------
# aclk registers with the band registers
# ----------------------------------------------------------------------------

# aclk and clk are edge aligned at their pins, so the aclk tree is delayed
# to the band registers' latency for the crossings between them.
set axi_root_pins {}
foreach iterm [[[$block findBTerm aclk] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend axi_root_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
set targets {}
foreach corner {slow fast} {
  dict set targets $corner [mean_arrival $band $corner]
}
delay_to_targets [clock_sinks aclk band] $axi_root_pins $targets aclk_delay

report_band_skew "after the tree"

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------

# The port budgets count from the registers' mean arrival, which exists only
# now, so the constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_timing_helper

# The port reset synchronizers are fixed in the top row, and repair may
# upsize them into their neighbours. They are released for this
# legalization and fixed again after it.
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    lappend fixed $inst
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus FIRM
}
check_placement -verbose
estimate_parasitics -placement

report_band_skew "after repair"
report_tns -max
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 3
  report_checks -path_delay min -scenes $corner -format end -group_path_count 3
}

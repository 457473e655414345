# ============================================================================
# clock_repair.tcl    SRAM clocks onto the register tree, timing repair
# ============================================================================

source flow/tbu_slice/slice_timing.tcl

# ----------------------------------------------------------------------------
# Propagated clocks
# ----------------------------------------------------------------------------
# The flow has unset SDC_FILE by now, so the constraints come by a name of
# their own. They are read again so that the port delays count from the
# mean arrival at the built tree.
set ::clock_tree_built 1
source $::env(SLICE_SDC)

# scan_en reaches the test enables of the clock gates at the root of the
# tree, about 400 ps ahead of the registers whose mean arrival its budget
# counts from. Sign-off never times that setup check, because func holds
# scan_en at 0 and shift runs at 10 ns, so the flow leaves it out rather
# than repair towards it. Hold stays checked.
set_false_path -setup -from [get_ports scan_en] -to [get_pins -hierarchical */u_icg/SE]

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
dict for {sram net_name} $::sram_clock_nets {
  [[$block findInst $sram] findITerm clk] connect [$block findNet $net_name]
}

# Nets of the register tree below the root gate's own net. A clock gate and
# its wire on that net would slow every flop.
proc tree_nets {root_net} {
  set level {}
  lappend level $root_net
  set found {}
  set depth 0
  while {[llength $level] > 0} {
    set next {}
    foreach net $level {
      if {$depth >= 1} {
        lappend found $net
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
          continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend next $output
        }
      }
    }
    set level $next
    incr depth
  }
  return $found
}

proc driver_pin {net} {
  set iterm [$net getFirstOutput]
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Mean arrival of the bank flops at both corners
proc bank_targets {flops} {
  set targets {}
  foreach corner {slow fast} {
    set arrivals {}
    foreach clock $flops {
      lappend arrivals [clock_arrival $clock $corner]
    }
    dict set targets $corner [lindex [summary $arrivals] 0]
  }
  return $targets
}

proc balance_error {sram flops} {
  set targets [bank_targets $flops]
  set error 0.0
  foreach corner {slow fast} {
    set error [expr {$error + abs([clock_arrival $sram/clk $corner] - [dict get $targets $corner])}]
  }
  return $error
}

# Each SRAM clock gate is moved from the macro tree to the node of the
# register tree whose arrival, plus the gate's own delay, best meets the
# mean arrival of the flops that feed the SRAM, at SS and FF together.
set dbu [$block getDbUnitsPerMicron]
set root_net [$block findNet gated_clk]

# The macro tree is the chain of buffers from the root gate to the SRAM
# clock gates. It is left out, and removed once the gates have moved.
set macro_buffers {}
dict for {sram net_name} $::sram_clock_nets {
  set gate [[[$block findNet $net_name] getFirstOutput] getInst]
  set net  [[$gate findITerm CLK] getNet]
  while {$net ne $root_net} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      utl::error FLW 876 "[$driver getName] is on the macro tree of $sram and is no buffer"
    }
    dict set macro_buffers [$driver getName] $driver
    set net [[$driver findITerm A] getNet]
  }
}
set candidates {}
foreach net [tree_nets $root_net] {
  if {![dict exists $macro_buffers [[[$net getFirstOutput] getInst] getName]]} {
    lappend candidates $net
  }
}
foreach sram [dict keys $::sram_clock_nets] {
  set gate [[[$block findNet [dict get $::sram_clock_nets $sram]] getFirstOutput] getInst]
  set gate_clock [$gate findITerm CLK]
  set flops [bank_flop_clocks $sram]

  set target     [dict get [bank_targets $flops] slow]
  set gate_delay [expr {[clock_arrival $sram/clk slow] - [clock_arrival [$gate getName]/CLK slow]}]
  set needed     [expr {$target - $gate_delay}]

  # Shortlist by driver arrival and distance, then try each in place.
  lassign [$gate getLocation] gate_x gate_y
  set ranked {}
  foreach net $candidates {
    set driver_arrival [clock_arrival [driver_pin $net] slow]
    if {$driver_arrival eq ""} {
      continue
    }
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set distance [expr {double(abs($x - $gate_x) + abs($y - $gate_y)) / $dbu}]
    lappend ranked [list [expr {abs($driver_arrival - $needed) + 0.2 * $distance}] $net]
  }
  set ranked [lrange [lsort -real -index 0 $ranked] 0 3]

  set macro_net   [$gate_clock getNet]
  set macro_error [balance_error $sram $flops]
  set best_net    ""
  set best_error  ""
  foreach entry $ranked {
    set net [lindex $entry 1]
    $gate_clock disconnect
    $gate_clock connect $net
    estimate_parasitics -placement
    set error [balance_error $sram $flops]
    if {$best_error eq "" || $error < $best_error} {
      set best_error $error
      set best_net $net
    }
  }
  $gate_clock disconnect
  $gate_clock connect $best_net
  estimate_parasitics -placement
  utl::info FLW 873 [format "%s: clock gate on %s, error %.1f ps at SS and FF, %.1f on the macro tree" \
    $sram [$best_net getName] $best_error $macro_error]
}

set removed 1
set total [dict size $macro_buffers]
while {$removed} {
  set removed 0
  dict for {name buffer} $macro_buffers {
    set output [[$buffer findITerm Y] getNet]
    if {[llength [$output getITerms]] == 1} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      dict unset macro_buffers $name
      set removed 1
    }
  }
}
utl::info FLW 875 "macro tree: [expr {$total - [dict size $macro_buffers]}] of $total buffers removed"
estimate_parasitics -placement

report_sram_clocks
report_slice_timing "tree built, before repair"

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# The merge loop nets are held during repair, so that hold buffers for the
# SRAM write pins go on the flop side of the forwarding mux and the loop
# keeps its setup slack.
set merge_nets [merge_loop_nets]
set_dont_touch [get_nets $merge_nets]
utl::info FLW 874 "[llength $merge_nets] merge loop nets held during repair"

repair_timing_helper -setup
repair_timing_helper -hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement

unset_dont_touch [get_nets $merge_nets]

report_sram_clocks
report_slice_timing "after repair"
report_hold_buffers

# ============================================================================
# timing_eco.tcl    Setup ECO by Vt swap on the routed slice
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source flow/tbu_slice/slice_timing.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# The technology LEF gives the cuts no resistance, so OpenRCX takes the
# platform's own via values for the extraction, and the tech gets its own
# values back after it. Each corner then reads the same SPEF.
set saved {}
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  set cut [[ord::get_db_tech] findLayer $layer]
  lappend saved $cut [$cut getResistance]
  $cut setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
foreach {cut ohms} $saved {
  $cut setResistance $ohms
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The port budgets count from the mean arrival at the built tree, so the
# constraints are read again once the extracted parasitics are in.
set ::clock_tree_built 1
source $::env(SLICE_SDC)

# scan_en reaches the test enables of the clock gates at the root of the
# tree, about 400 ps ahead of the registers its budget counts from.
# Sign-off never times that setup check (func holds scan_en at 0, shift
# runs at 10 ns), so the flow leaves it out, as after the tree. Hold stays
# checked.
set_false_path -setup -from [get_ports scan_en] -to [get_pins -hierarchical */u_icg/SE]

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

report_slice_timing "routed, before the ECO"

# ----------------------------------------------------------------------------
# Layout snapshot
# ----------------------------------------------------------------------------
# Master, place and connections of every cell, and the pins of every signal
# net, to find what the repair changed.
proc cell_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc net_snapshot {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# Two masters share a footprint when size and every pin shape agree, as
# between the Vt flavours of one ASAP7 cell.
proc same_footprint {old_name new_name} {
  set db [ord::get_db]
  set old [$db findMaster $old_name]
  set new [$db findMaster $new_name]
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    return 0
  }
  foreach mterm [$old getMTerms] {
    set other [$new findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return 0
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set other_shapes {}
    foreach mpin [$other getMPins] {
      foreach box [$mpin getGeometry] {
        lappend other_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[lsort $shapes] ne [lsort $other_shapes]} {
      return 0
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Held nets and cells
# ----------------------------------------------------------------------------
# The merge loop nets and their cells are held, as in every repair since
# the tree, and so are the clock nets.
set held_nets {}
foreach net [get_nets [merge_loop_nets]] {
  lappend held_nets [sta::sta_to_db_net $net]
}
set merge_count [llength $held_nets]
if {$merge_count == 0} {
  utl::error FLW 890 "no merge loop nets found"
}
set clock_count 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend held_nets $net
    incr clock_count
  }
}
if {$clock_count == 0} {
  utl::error FLW 891 "no clock nets found"
}

set merge_cells {}
foreach net [lrange $held_nets 0 [expr {$merge_count - 1}]] {
  foreach iterm [$net getITerms] {
    dict set merge_cells [[$iterm getInst] getName] [$iterm getInst]
  }
}
foreach net $held_nets {
  $net setDoNotTouch 1
}
dict for {name inst} $merge_cells {
  $inst setDoNotTouch 1
}
utl::info FLW 892 "held: $merge_count merge loop nets, $clock_count clock nets, [dict size $merge_cells] merge loop cells"

set cells_before [cell_snapshot]
set nets_before  [net_snapshot]

# ----------------------------------------------------------------------------
# Vt swap
# ----------------------------------------------------------------------------
# RVT and LVT masters share one layout, so a swap needs no new placement or
# routing. The resizer calls back into the global router on every swap and
# crashed unless its incremental mode was open. With that mode open, eight
# swaps left 23 nets without wires and half the wiring gone from the saved
# database. The swaps are therefore only listed here, and
# timing_eco_apply.tcl makes them on the routed database.
global_route -start_incremental

# Setup is repaired to 1 ps over the 5 ps aimed at, for the rounding
# between this extraction and sign-off's.
set setup_margin 6
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_last_gasp

report_slice_timing "after Vt swap"
report_hold_buffers

# ----------------------------------------------------------------------------
# Swap list
# ----------------------------------------------------------------------------
# Sizing and hold buffers would move pins and need a detailed route, which
# this stage does not run, so a slack below zero after the swap stops it.
set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]
if {$setup_slack < 0 || $hold_slack < 0} {
  utl::error FLW 899 [format "Vt swap leaves setup %.2f ps and hold %.2f ps" $setup_slack $hold_slack]
}

set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    utl::error FLW 894 "the ECO added $name"
  }
  lassign [dict get $cells_before $name] old_master location orient
  set master [[$inst getMaster] getName]
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    utl::error FLW 894 "the ECO moved $name"
  }
  if {$old_master ne $master} {
    if {![same_footprint $old_master $master]} {
      utl::error FLW 894 "the ECO gave $name a new footprint ($old_master to $master)"
    }
    lappend swaps [list $name $master]
  }
}
if {[dict size $cells_before] != [llength [$block getInsts]]} {
  utl::error FLW 894 "the ECO removed [expr {[dict size $cells_before] - [llength [$block getInsts]]}] cells"
}
if {[net_snapshot] ne $nets_before} {
  utl::error FLW 894 "the ECO changed the connections of some nets"
}

set file [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt w]
foreach swap $swaps {
  puts $file $swap
}
close $file
utl::info FLW 893 [format "%d Vt swaps, setup %.2f ps, hold %.2f ps" [llength $swaps] $setup_slack $hold_slack]

# ============================================================================
# unorm_eco.tcl    Rounding unorm conversion patched into the routed slice
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_unorm_start.odb 5_unorm_start.sdc

set block   [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# The stage is timed as sign-off times it, in functional mode with the
# extracted parasitics, so the flow's 600 ps bound on it is left out.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(UNORM_ECO_SPEF)
}
set ::clock_tree_built 1
source $::env(SLICE_SDC)

# ----------------------------------------------------------------------------
# Packer unorm instances
# ----------------------------------------------------------------------------
# Every module instance of tbu_unorm under the packer. The unpacker's
# tbu_unorm_to_half instances carry the same instance names, and their
# module name fails the match.
set instances {}
foreach modinst [$block getModInsts] {
  set path   [$modinst getHierarchicalName]
  set module [[$modinst getMaster] getName]
  if {[string match "u_packer/*" $path] && [string match "tbu_unorm\$*" $module]} {
    dict set instances $path $modinst
  }
}
if {[dict size $instances] == 0} {
  utl::error FLW 920 "no tbu_unorm instance under u_packer"
}

set eco_cells {}
dict for {path modinst} $instances {
  foreach inst [[$modinst getMaster] getInsts] {
    dict set eco_cells [$inst getName] $path
  }
}
utl::info FLW 921 "[dict size $instances] packer unorm instances, [dict size $eco_cells] cells"

proc is_buffer_master {master} {
  return [regexp {^(BUF|HB)} [$master getName]]
}

proc is_inverter_master {master} {
  return [string match INV* [$master getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc cell_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Stage timing before the change
# ----------------------------------------------------------------------------
# The stage runs from the input register through tbu_unorm and the width
# select to the stage 1 register, so every path through a boundary output
# net of a packer unorm instance belongs to it.
proc boundary_outputs {} {
  global eco_cells block
  set nets {}
  foreach net [$block getNets] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![dict exists $eco_cells [[$driver getInst] getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![dict exists $eco_cells [[$iterm getInst] getName]]} {
        lappend nets [$net getName]
        break
      }
    }
  }
  return $nets
}

# The output nets keep their names through the ECO. A database name is a
# pattern that STA matches exactly, one at a time. Gives the setup slack at
# the slow corner.
set stage_nets [boundary_outputs]

proc report_stage {title} {
  global stage_nets
  set nets {}
  foreach name $stage_nets {
    lappend nets {*}[get_nets $name]
  }
  foreach corner {slow fast} {
    set setup [get_property [lindex [find_timing_paths -through $nets -path_delay max -corner $corner] 0] slack]
    set hold  [get_property [lindex [find_timing_paths -through $nets -path_delay min -corner $corner] 0] slack]
    utl::info FLW 922 [format "unorm stage, %s, %s: setup %.1f ps, hold %.1f ps" $title $corner $setup $hold]
    if {$corner eq "slow"} {
      set slow_setup $setup
    }
  }
  report_checks -through $nets -path_delay max -corner slow -format full_clock_expanded
  return $slow_setup
}

report_stage "frozen, extracted"

# ----------------------------------------------------------------------------
# Netlist dump for the patch
# ----------------------------------------------------------------------------
# Cells, pins and boundary nets of every instance, and where the cells just
# outside the boundary stand. A boundary input net is traced back through
# buffers and inverters outside the instance to the net that they repeat.
set dump [open $results/5_unorm_cells.txt w]
dict for {path modinst} $instances {
  puts $dump "instance $path"
  set inputs  {}
  set outputs {}
  foreach inst [[$modinst getMaster] getInsts] {
    lassign [cell_location $inst] x y
    puts $dump "cell $path [$inst getName] [[$inst getMaster] getName] $x $y"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      puts $dump "pin [$inst getName] [[$iterm getMTerm] getName] [$net getName]"
      set outside {}
      foreach other [$net getITerms] {
        if {![dict exists $eco_cells [[$other getInst] getName]]} {
          lappend outside $other
        }
      }
      if {[llength $outside] == 0 && [llength [$net getBTerms]] == 0} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        dict set outputs [$net getName] $outside
      } else {
        dict set inputs [$net getName] $outside
      }
    }
  }

  dict for {name outside} $inputs {
    set net [$block findNet $name]
    set inverted 0
    set driver [net_driver $net]
    while {$driver ne "NULL" && ![dict exists $eco_cells [[$driver getInst] getName]]} {
      set master [[$driver getInst] getMaster]
      if {[is_inverter_master $master]} {
        set inverted [expr {!$inverted}]
      } elseif {![is_buffer_master $master]} {
        break
      }
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
      set driver [net_driver $net]
    }
    puts $dump "input $path $name [$net getName] $inverted"
  }
  dict for {name outside} $outputs {
    puts $dump "output $path $name"
  }
  foreach iterm [concat {*}[dict values $inputs] {*}[dict values $outputs]] {
    lassign [cell_location [$iterm getInst]] x y
    puts $dump "anchor [[$iterm getNet] getName] [[$iterm getInst] getName] $x $y"
  }
}
close $dump

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
exec $::env(PYTHON_EXE) flow/tbu_slice/unorm_patch.py \
  --cells $results/5_unorm_cells.txt \
  --liberty {*}$::env(LIB_FILES) \
  --synth $::env(UNORM_SYNTH_DIR) \
  --reuse $::env(UNORM_ECO_REUSE) \
  --work $::env(OBJECTS_DIR)/unorm_patch \
  --edits $results/5_unorm_edits.txt \
  --report $reports/5_unorm_patch.txt >@ stdout 2>@ stderr

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
set status {}
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
}

remove_fillers

set touched {}
set added   {}
set removed 0
set file [open $results/5_unorm_edits.txt]
while {[gets $file line] >= 0} {
  set words [split $line " "]
  switch [lindex $words 0] {
    remove {
      set inst [$block findInst [lindex $words 1]]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          dict set touched [[$iterm getNet] getName] 1
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    net {
      odb::dbNet_create $block [lindex $words 1]
    }
    move {
      lassign [lrange $words 1 end] name pin net_name
      set iterm [[$block findInst $name] findITerm $pin]
      dict set touched [[$iterm getNet] getName] 1
      $iterm disconnect
      $iterm connect [$block findNet $net_name]
      dict set touched $net_name 1
    }
    add {
      lassign [lrange $words 1 end] name master_name x y
      set master [[ord::get_db] findMaster $master_name]
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      dict set added $name $inst
    }
    connect {
      lassign [lrange $words 1 end] name pin net_name
      [[$block findInst $name] findITerm $pin] connect [$block findNet $net_name]
      dict set touched $net_name 1
    }
    default {
      utl::error FLW 923 "unknown edit: $line"
    }
  }
}
close $file

# Nets left without a load, and buffers or inverters outside the
# instances that only drove them
set dead_drivers 0
set sweep [dict keys $touched]
while {[llength $sweep] > 0} {
  set sweep [lassign $sweep name]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[dict exists $added [$inst getName]]} {
      utl::error FLW 924 "new cell [$inst getName] drives nothing"
    }
    set master [$inst getMaster]
    if {![is_buffer_master $master] && ![is_inverter_master $master]} {
      utl::error FLW 925 "[$inst getName] ([$master getName]) is left without loads"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sweep [[$iterm getNet] getName]
        dict set touched [[$iterm getNet] getName] 1
      }
    }
    utl::info FLW 926 "[$inst getName] ([$master getName]) drove only the replaced cells and is removed"
    odb::dbInst_destroy $inst
    incr dead_drivers
  }
  dict unset touched $name
  odb::dbNet_destroy $net
}
utl::info FLW 927 "[dict size $added] cells added, $removed removed, $dead_drivers dead drivers removed, [dict size $touched] nets changed"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Every frozen cell is locked while the new cells are legalized into free
# sites near their start, and gets its own status back afterwards.
global_connect

proc legalize_new_cells {} {
  global block status
  foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name]} {
      $inst setPlacementStatus [dict get $status $name]
    }
  }
  check_placement -verbose
}

legalize_new_cells

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# The global router skips nets that have wires, so a plain run routes just
# the changed nets. Its incremental mode crashed here (signal 11 in
# updateDirtyRoutes at -end_incremental), since a database read from disk
# has no global routes in memory.
proc route_changed_nets {} {
  global block touched reports
  dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $reports/5_unorm_congestion.rpt
  estimate_parasitics -global_routing
}

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
# Only where the stage misses on placement parasitics, and never on a frozen
# cell outside the patched instances. The new cells come first. The kept
# cells of the instances may then change Vt, which keeps their footprint,
# place and wires. With global route parasitics the resizer stopped
# (RSZ-0074) on frozen nets, which have wires but no global route. The
# 35 ps margin covers the step from placement to extraction, 27 ps on the
# first run of the patch.
estimate_parasitics -placement
set repair_margin 35
if {[report_stage "placed, estimated"] < $repair_margin} {
  # The resizer stops (ODB-0370) rather than skip a net with a held cell on
  # it, so those nets are held too.
  foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]]} {
      $inst setDoNotTouch 1
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 1
        }
      }
    }
  }
  repair_timing -setup -setup_margin $repair_margin -skip_pin_swap

  if {[report_stage "new cells repaired, estimated"] < $repair_margin} {
    dict for {name path} $eco_cells {
      set inst [$block findInst $name]
      if {$inst ne "NULL"} {
        $inst setDoNotTouch 0
      }
    }
    repair_timing -setup -setup_margin $repair_margin -sequence vt_swap -skip_pin_swap \
      -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_last_gasp
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }

  legalize_new_cells
  foreach inst [$block getInsts] {
    if {![dict exists $status [$inst getName]]} {
      dict set added [$inst getName] $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          dict set touched [[$iterm getNet] getName] 1
        }
      }
    }
  }
  report_stage "repaired, placed, estimated"
}

route_changed_nets
report_stage "global route, estimated"

# ----------------------------------------------------------------------------
# Detailed routing and fill
# ----------------------------------------------------------------------------
detailed_route -output_drc $reports/5_unorm_route_drc.rpt -output_maze $results/5_unorm_maze.log \
  -verbose 1 -drc_report_iter_step 5
if {![design_is_routed]} {
  utl::error FLW 928 "nets left unrouted after the ECO's detailed route"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $results/5_unorm_eco.odb

# ----------------------------------------------------------------------------
# Stage timing after the change
# ----------------------------------------------------------------------------
# Extracted as timing_eco.tcl does, with the platform's via resistances.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_unorm_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/5_unorm_eco.spef
}
report_stage "routed, extracted"

# ============================================================================
# design_figures.tcl    Utilization, channels, M6 tracks, SLVT and IR shares
# ============================================================================
# Run with openroad from the project root. Each input can be named by an
# environment variable of the same name. A section whose input can't be read
# is a miss, and the other sections are still measured.

package require json

set results_slice build/tbu_slice/results/asap7/tbu_slice/base
set results_top   build/tbu_top/results/asap7/tbu_top/base

set inputs [dict create \
  FIGURES_SLICE_SCAN_DB $results_slice/2_1_floorplan.odb \
  FIGURES_SLICE_DB      $results_slice/6_final.odb \
  FIGURES_TOP_DB        $results_top/6_final.odb \
  FIGURES_SLICE_REPORT  build/signoff/tbu_slice/report.json \
  FIGURES_TOP_REPORT    build/signoff/tbu_top/report.json]
foreach name [dict keys $inputs] {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    dict set inputs $name $::env($name)
  }
}

set misses {}

proc miss {text} {
  lappend ::misses $text
}

proc figure {name value {unit ""} {limit ""}} {
  puts [format "  %-44s %10s %-4s %s" $name $value $unit $limit]
}

# True when every named input can be read; each one that can't is a miss.
proc readable {args} {
  set found 1
  foreach name $args {
    set file [dict get $::inputs $name]
    if {![file readable $file]} {
      miss "can't read $file"
      set found 0
    }
  }
  return $found
}

proc open_block {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  if {$block eq "NULL"} {
    error "$file holds no block"
  }
  return $block
}

proc is_physical {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

proc utilization {block with_physical} {
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP" || [is_physical $master]} {
      if {$with_physical && [$master getType] eq "CORE_WELLTAP"} {
        set cells [expr {$cells + $area}]
      }
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  return [expr {100.0 * ($cells + $macros) / ([$core dx] * double([$core dy]))}]
}

proc on_reserved {y0 y1} {
  foreach y $::reserved {
    if {$y0 < $y + $::half && $y1 > $y - $::half} {
      return 1
    }
  }
  return 0
}

# A via counts with its M6 boxes, moved from the via's own origin to its place.
proc via_spans {via x y} {
  set spans {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $::m6} {
      lappend spans [list [expr {[$box yMin] + $y}] [expr {[$box yMax] + $y}]]
    }
  }
  return $spans
}

proc vt_count {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [is_physical $master]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

proc drops {file} {
  set channel [open $file]
  set report [json::json2dict [read $channel]]
  close $channel
  if {![dict exists $report checks ir items]} {
    error "$file has no ir check"
  }
  set found {}
  foreach item [dict get $report checks ir items] {
    if {[regexp {^drop/(.+)$} [dict get $item name] -> net]} {
      if {![regexp {^([-0-9.eE+]+) %} [dict get $item text] -> share] || ![string is double -strict $share]} {
        error "$file: no drop in '[dict get $item text]'"
      }
      dict set found $net $share
    }
  }
  if {[dict size $found] == 0} {
    error "$file reports no drop"
  }
  return $found
}

if {[catch {

set slice_scan ""
set slice      ""
set top        ""
if {[readable FIGURES_SLICE_SCAN_DB]} {
  set slice_scan [open_block [dict get $inputs FIGURES_SLICE_SCAN_DB]]
}
if {[readable FIGURES_SLICE_DB]} {
  set slice [open_block [dict get $inputs FIGURES_SLICE_DB]]
  set dbu   [$slice getDbUnitsPerMicron]
}
if {[readable FIGURES_TOP_DB]} {
  set top [open_block [dict get $inputs FIGURES_TOP_DB]]
  set dbu [$top getDbUnitsPerMicron]
}

# ----------------------------------------------------------------------------
# Slice utilization
# ----------------------------------------------------------------------------
# The scan-inserted netlist's cells and the SRAMs over the core bind the
# outline. The routed figure adds taps, the clock tree and repair.
if {$slice_scan ne "" && $slice ne ""} {
  puts "Slice utilization"

  set binding [utilization $slice_scan 0]
  set routed  [utilization $slice 1]
  figure "scan netlist and SRAMs over the core" [format %.2f $binding] % "target 52 +- 1"
  figure "routed cells, taps and SRAMs over the core" [format %.2f $routed] % "reported"
  if {abs($binding - 52.0) > 1.0} {
    miss [format "slice utilization %.2f%%" $binding]
  }

  set floorplan_die [$slice_scan getDieArea]
  set final_die     [$slice getDieArea]
  set aspect [expr {double(max([$final_die dx], [$final_die dy])) / min([$final_die dx], [$final_die dy])}]
  figure "die" [format "%.3f x %.3f" [expr {[$final_die dx] / double($dbu)}] [expr {[$final_die dy] / double($dbu)}]] um
  figure "aspect ratio" [format %.3f $aspect] "" "at most 1.5"
  if {[$final_die dx] != [$floorplan_die dx] || [$final_die dy] != [$floorplan_die dy]} {
    miss "the routed slice outline differs from the floorplan's"
  }
  if {$aspect > 1.5} {
    miss [format "slice aspect ratio %.3f" $aspect]
  }
}

# ----------------------------------------------------------------------------
# Channels between slices
# ----------------------------------------------------------------------------
if {$top ne ""} {
  puts "Slice row of the top"

  set boxes {}
  foreach inst [$top getInsts] {
    if {[[$inst getMaster] getName] eq "tbu_slice"} {
      lappend boxes [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin] [$inst getName]]
    }
  }
  set boxes [lsort -integer -index 0 $boxes]
  figure "slice instances" [llength $boxes] "" "8"
  if {[llength $boxes] != 8} {
    miss "[llength $boxes] slice instances in the top"
  }
  set widest 0
  for {set index 1} {$index < [llength $boxes]} {incr index} {
    lassign [lindex $boxes [expr {$index - 1}]] west_min west_max west_y west_name
    lassign [lindex $boxes $index] east_min east_max east_y east_name
    set channel [expr {($east_min - $west_max) / double($dbu)}]
    figure "channel $west_name to $east_name" [format %.3f $channel] um "at most 12"
    if {$channel < 0 || $channel > 12.0} {
      miss [format "channel %s to %s is %.3f um" $west_name $east_name $channel]
    }
    if {$east_y != $west_y} {
      miss "$east_name is not in the row of $west_name"
    }
  }
}

# ----------------------------------------------------------------------------
# Reserved M6 tracks in the routed slice
# ----------------------------------------------------------------------------
# Every third M6 track from the first is left to the top.
if {$slice ne ""} {
  puts "Reserved M6 tracks of the slice"

  set tech [[$slice getDataBase] getTech]
  set m6 [$tech findLayer M6]
  set grid [$slice findTrackGrid $m6]
  if {$grid eq "NULL"} {
    error "the routed slice has no M6 tracks"
  }
  set reserved {}
  set tracks [$grid getGridY]
  for {set index 0} {$index < [llength $tracks]} {incr index 3} {
    lappend reserved [lindex $tracks $index]
  }
  set half [expr {[$m6 getWidth] / 2}]

  set walker     [odb::dbWirePathItr]
  set path       [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set spans {}
  foreach net [$slice getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          lassign [$box getViaXY] x y
          lappend spans {*}[via_spans $via $x $y]
        } elseif {[$box getTechLayer] eq $m6} {
          lappend spans [list [$box yMin] [$box yMax]]
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }

    # dbWire has no shape list in Tcl, so the wire is walked path by path.
    $walker begin $wire
    while {[$walker getNextPath $path]} {
      while {[$walker getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          set y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
          lappend spans {*}[via_spans $via 0 $y]
        } elseif {[$shape getTechLayer] eq $m6} {
          lappend spans [list [$shape yMin] [$shape yMax]]
        }
      }
    }
  }
  foreach bterm [$slice getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $m6} {
          lappend spans [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set shapes 0
  foreach span $spans {
    incr shapes [on_reserved {*}$span]
  }
  set m6_total [llength $spans]
  figure "reserved M6 tracks" [llength $reserved]
  figure "slice M6 shapes" $m6_total
  figure "slice M6 shapes on reserved tracks" $shapes "" "must be 0"
  if {$shapes != 0} {
    miss "$shapes slice M6 shapes on reserved tracks"
  }
}

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
if {$slice ne "" && $top ne ""} {
  puts "SLVT share of cells"

  lassign [vt_count $slice] slice_cells slice_slvt
  lassign [vt_count $top]   top_cells top_slvt
  set count [llength $boxes]
  set all_cells [expr {$top_cells + $count * $slice_cells}]
  set all_slvt  [expr {$top_slvt + $count * $slice_slvt}]
  foreach {label cells slvt} [list slice $slice_cells $slice_slvt top $top_cells $top_slvt \
                                "whole design" $all_cells $all_slvt] {
    if {$cells == 0} {
      error "no cells counted in the $label"
    }
    set share [expr {100.0 * $slvt / $cells}]
    figure "$label, $slvt of $cells cells" [format %.1f $share] % "at most 35"
    if {$share > 35.0} {
      miss [format "SLVT share of the %s %.1f%%" $label $share]
    }
  }
}

# ----------------------------------------------------------------------------
# IR drop shared between the levels
# ----------------------------------------------------------------------------
# The drops of the two sign-off runs add on every rail.
if {[readable FIGURES_SLICE_REPORT FIGURES_TOP_REPORT]} {
  puts "Static IR drop by level"

  set slice_drops [drops [dict get $inputs FIGURES_SLICE_REPORT]]
  set top_drops   [drops [dict get $inputs FIGURES_TOP_REPORT]]
  foreach net [lsort [dict keys $slice_drops]] {
    if {![dict exists $top_drops $net]} {
      miss "the top reports no drop on $net"
      continue
    }
    set inside  [dict get $slice_drops $net]
    set outside [dict get $top_drops $net]
    set sum [expr {$inside + $outside}]
    figure "$net slice" [format %.3f $inside] % "at most 1"
    figure "$net top" [format %.3f $outside] % "at most 2"
    figure "$net sum" [format %.3f $sum] % "at most 3"
    if {$inside > 1.0} {
      miss [format "slice drop on %s %.3f%%" $net $inside]
    }
    if {$outside > 2.0} {
      miss [format "top drop on %s %.3f%%" $net $outside]
    }
    if {$sum > 3.0} {
      miss [format "drop on %s %.3f%% in all" $net $sum]
    }
  }
}

} message]} {
  puts "design_figures: FAIL, stopped: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $misses]} {
  puts "design_figures: FAIL, [join $misses {, }]"
  exit 1
}
puts "design_figures: PASS"
exit 0

# ============================================================================
# check_slice_floorplan.tcl    Slice floorplan and scan targets
# ============================================================================
# Run from the project root with openroad. It reads the floorplan database,
# whose scan netlist sizes the outline, the placed database and the flow
# settings, or the files that SLICE_FLOORPLAN, SLICE_PLACED and SLICE_CONFIG
# name. Every miss is printed, and any miss ends the run with status 1.

set failures 0

proc pass {text} {
  puts "  ok    $text"
}

proc miss {text} {
  global failures
  puts "  MISS  $text"
  incr failures
}

proc um {value dbu} {
  return [format %.3f [expr {double($value) / $dbu}]]
}

# Boxes are lists {xmin ymin xmax ymax} in database units.
proc corners {shape} {
  return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set results build/tbu_slice/results/asap7/tbu_slice/base
set inputs [dict create \
  SLICE_FLOORPLAN $results/2_1_floorplan.odb \
  SLICE_PLACED    $results/3_place.odb \
  SLICE_CONFIG    flow/tbu_slice/config.mk]
foreach name [dict keys $inputs] {
  if {[info exists ::env($name)]} {
    dict set inputs $name $::env($name)
  }
  if {![file exists [dict get $inputs $name]]} {
    puts "check_slice_floorplan: FAIL, [dict get $inputs $name] does not exist"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
puts "Flow settings ([dict get $inputs SLICE_CONFIG])"

set settings {}
set config [open [dict get $inputs SLICE_CONFIG]]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config

proc setting {settings key} {
  if {![dict exists $settings $key]} {
    miss "$key is not set"
    return ""
  }
  return [dict get $settings $key]
}

set max_layer [setting $settings MAX_ROUTING_LAYER]
if {$max_layer eq "M6"} {
  pass "MAX_ROUTING_LAYER = M6"
} else {
  miss "MAX_ROUTING_LAYER = $max_layer, must be M6"
}

set halo_x [setting $settings MACRO_ROWS_HALO_X]
set halo_y [setting $settings MACRO_ROWS_HALO_Y]
if {[string is double -strict $halo_x] && [string is double -strict $halo_y] && $halo_x > 0 && $halo_y > 0} {
  pass "SRAM keep-out $halo_x x $halo_y um"
} else {
  miss "SRAM keep-out '$halo_x' x '$halo_y' is not a positive size"
}

set chains_setting [setting $settings SCAN_CHAINS]
if {$chains_setting eq "clk 0 1"} {
  pass "SCAN_CHAINS = clk 0 1"
} else {
  miss "SCAN_CHAINS = '$chains_setting', must be two chains on clk"
}
set excluded {}
if {[dict exists $settings SCAN_EXCLUDE]} {
  set excluded [dict get $settings SCAN_EXCLUDE]
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db [dict get $inputs SLICE_FLOORPLAN]
set block [[$floorplan_db getChip] getBlock]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

puts "Outline ([dict get $inputs SLICE_FLOORPLAN])"

set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set die_area  [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $sram_area) / $core_area}]

puts [format "  die   %s x %s um, %.1f um2" [um [$die dx] $dbu] [um [$die dy] $dbu] $die_area]
puts [format "  core  %s x %s um, %.1f um2" [um [$core dx] $dbu] [um [$core dy] $dbu] $core_area]
puts [format "  scan netlist %.1f um2, SRAMs %.1f um2" $cell_area $sram_area]
if {abs($utilization - 52.0) <= 1.0} {
  pass [format "utilization %.2f%% (52 +- 1)" $utilization]
} else {
  miss [format "utilization %.2f%%, target 52 +- 1" $utilization]
}

# The outline was frozen with the RTL. The flow still derives it from the
# scan netlist, so a change of either shows here.
set frozen_die {107.136 105.570}
if {[um [$die dx] $dbu] == [lindex $frozen_die 0] && [um [$die dy] $dbu] == [lindex $frozen_die 1]} {
  pass "die [join $frozen_die { x }] um, the frozen outline"
} else {
  miss "die [um [$die dx] $dbu] x [um [$die dy] $dbu] um, frozen outline [join $frozen_die { x }] um"
}

set aspect [expr {double(max([$die dx], [$die dy])) / min([$die dx], [$die dy])}]
if {$aspect <= 1.5} {
  pass [format "aspect ratio %.3f (at most 1.5)" $aspect]
} else {
  miss [format "aspect ratio %.3f, at most 1.5" $aspect]
}

# ----------------------------------------------------------------------------
# Placed database
# ----------------------------------------------------------------------------
set placed_db [odb::dbDatabase_create]
odb::read_db $placed_db [dict get $inputs SLICE_PLACED]
set block [[$placed_db getChip] getBlock]
set tech  [$placed_db getTech]
set die   [$block getDieArea]
set core  [$block getCoreArea]

puts "Placed design ([dict get $inputs SLICE_PLACED])"

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts [format "  placed cells and taps %.1f um2, utilization %.2f%% with the SRAMs" \
  $placed_area [expr {100.0 * ($placed_area + $sram_area) / $core_area}]]

# ----------------------------------------------------------------------------
# SRAM pairs
# ----------------------------------------------------------------------------
puts "SRAM pairs"

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x32"} {
    continue
  }
  if {[regexp {g_bank\D*(\d+).*g_sram\D*(\d+)} [$inst getName] -> bank buffer]} {
    dict set srams $bank $buffer $inst
  } else {
    miss "[$inst getName] names no bank and buffer"
  }
}

set m4 [$tech findLayer M4]
set m4_tracks [$block findTrackGrid $m4]
set m4_first  [lindex [$m4_tracks getGridY] 0]
set m4_pitch  [$m4 getPitch]

set previous_east ""
for {set bank 0} {$bank < 4} {incr bank} {
  if {![dict exists $srams $bank 0] || ![dict exists $srams $bank 1]} {
    miss "bank $bank lacks an SRAM of one buffer"
    continue
  }
  set west [dict get $srams $bank 0]
  set east [dict get $srams $bank 1]
  set west_box [$west getBBox]
  set east_box [$east getBBox]

  if {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"} {
    pass "bank $bank: buffer 0 mirrored (MY), buffer 1 upright (R0)"
  } else {
    miss "bank $bank: orientations [$west getOrient] and [$east getOrient], must be MY and R0"
  }
  if {[$west getPlacementStatus] eq "FIRM" || [$west getPlacementStatus] eq "LOCKED" || [$west getPlacementStatus] eq "FIXED"} {
    pass "bank $bank: placement fixed"
  } else {
    miss "bank $bank: placement status [$west getPlacementStatus]"
  }

  set channel [expr {[$east_box xMin] - [$west_box xMax]}]
  if {$channel >= 9.0 * $dbu && $channel <= 10.0 * $dbu} {
    pass "bank $bank: channel [um $channel $dbu] um"
  } else {
    miss "bank $bank: channel [um $channel $dbu] um, about 9.5 expected"
  }

  # The clock pin stands for the pin edge, which must face the channel.
  set west_pin [[$west findITerm clk] getBBox]
  set east_pin [[$east findITerm clk] getBBox]
  if {[$west_pin xMax] == [$west_box xMax] && [$east_pin xMin] == [$east_box xMin]} {
    pass "bank $bank: pins face the channel"
  } else {
    miss "bank $bank: pins do not face the channel"
  }

  set bottom [expr {[$core yMin] + $m4_pitch}]
  if {[$west_box yMin] == [$east_box yMin] && [$west_box yMin] >= [$core yMin] && [$west_box yMin] < $bottom} {
    pass "bank $bank: on the south edge of the core"
  } else {
    miss "bank $bank: not on the south edge of the core"
  }

  set pin_y [expr {([$east_pin yMin] + [$east_pin yMax]) / 2}]
  if {($pin_y - $m4_first) % $m4_pitch == 0} {
    pass "bank $bank: pins on M4 tracks"
  } else {
    miss "bank $bank: pins off the M4 tracks"
  }

  if {$previous_east ne "" && [$west_box xMin] < [$previous_east xMax]} {
    miss "bank $bank is not east of bank [expr {$bank - 1}]"
  }
  set previous_east $east_box
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
puts "Keep-outs"

set halo_x_dbu [expr {round($halo_x * $dbu)}]
set halo_y_dbu [expr {round($halo_y * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo_x_dbu}] [expr {[$box yMin] - $halo_y_dbu}] \
      [expr {[$box xMax] + $halo_x_dbu}] [expr {[$box yMax] + $halo_y_dbu}]]
  }
}
set intruders 0
set unplaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
    continue
  }
  foreach keepout $keepouts {
    if {[overlaps [corners [$inst getBBox]] $keepout]} {
      incr intruders
      if {$intruders <= 5} {
        puts "        [$inst getName] lies in an SRAM keep-out"
      }
    }
  }
}
set rows_inside 0
foreach row [$block getRows] {
  foreach keepout $keepouts {
    if {[overlaps [corners [$row getBBox]] $keepout]} {
      incr rows_inside
    }
  }
}
if {$unplaced > 0} {
  miss "$unplaced cells are not placed"
}
if {$intruders == 0 && $rows_inside == 0} {
  pass "no row and no cell within the SRAM keep-outs"
} else {
  miss "$intruders cells and $rows_inside rows within the SRAM keep-outs"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
puts "Pins"

set north_ports {wr_ rd_ rsp_ retire_ format0 format1 rst_n scan_}
set south_ports {res_ clk}
set m5 [$tech findLayer M5]
set edge_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side ""
  foreach prefix $north_ports {
    if {[string match ${prefix}* $name]} {
      set side north
    }
  }
  foreach prefix $south_ports {
    if {[string match ${prefix}* $name]} {
      set side south
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    miss "$name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set at ""
  if {[$box yMax] == [$die yMax]} {
    set at north
  } elseif {[$box yMin] == [$die yMin]} {
    set at south
  }
  if {$side eq "" || $at ne $side || $layer ne "M5"} {
    miss "$name is on $layer at the '$at' edge, expected M5 at the '$side' edge"
    continue
  }
  dict lappend edge_pins $side [expr {([$box xMin] + [$box xMax]) / 2}]
}
set track [$m5 getPitch]
foreach side {north south} {
  set centres [lsort -integer [dict get $edge_pins $side]]
  set closest ""
  for {set i 1} {$i < [llength $centres]} {incr i} {
    set gap [expr {[lindex $centres $i] - [lindex $centres [expr {$i - 1}]]}]
    if {$closest eq "" || $gap < $closest} {
      set closest $gap
    }
  }
  if {$closest ne "" && $closest >= 2 * $track} {
    pass "$side edge: [llength $centres] pins on M5, at least [um $closest $dbu] um apart"
  } else {
    miss "$side edge: pins [um $closest $dbu] um apart, at least two M5 tracks needed"
  }
}

# ----------------------------------------------------------------------------
# Routing layers and supplies
# ----------------------------------------------------------------------------
puts "Routing layers"

set m6 [$tech findLayer M6]
set m6_level [$m6 getRoutingLevel]
set high_power 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      if {[[$shape getTechLayer] getRoutingLevel] >= $m6_level} {
        incr high_power
      }
    }
  }
}
if {$high_power == 0} {
  pass "no supply shape on M6 or above"
} else {
  miss "$high_power supply shapes on M6 or above"
}

set supply_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M5"} {
        miss "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
      } else {
        incr supply_pins
      }
    }
  }
}
if {$supply_pins > 0} {
  pass "$supply_pins supply pin shapes, all on M5"
} else {
  miss "no supply pins"
}

# ----------------------------------------------------------------------------
# Reserved M6 tracks
# ----------------------------------------------------------------------------
# Every third M6 track from the first must carry an obstruction across the
# die and no shape of the slice.
set m6_tracks [[$block findTrackGrid $m6] getGridY]
set reserved {}
for {set i 0} {$i < [llength $m6_tracks]} {incr i 3} {
  lappend reserved [lindex $m6_tracks $i]
}
set half [expr {[$m6 getWidth] / 2}]

set covered {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6" && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
    dict set covered [expr {([$box yMin] + [$box yMax]) / 2}] 1
  }
}
set open 0
foreach y $reserved {
  if {![dict exists $covered $y]} {
    incr open
  }
}
if {$open == 0} {
  pass "[llength $reserved] reserved M6 tracks, each under an obstruction"
} else {
  miss "$open of [llength $reserved] reserved M6 tracks have no obstruction"
}

proc on_reserved {box reserved half} {
  lassign $box x0 y0 x1 y1
  foreach y $reserved {
    if {$y0 < $y + $half && $y1 > $y - $half} {
      return 1
    }
  }
  return 0
}

set m6_shapes  0
set walker     [odb::dbWirePathItr]
set path       [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M6" && [on_reserved [corners $shape] $reserved $half]} {
        incr m6_shapes
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }

  # dbWire has no shape list in Tcl, so a routed wire is walked path by path.
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M6" && [on_reserved [corners $shape] $reserved $half]} {
        incr m6_shapes
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M6" && [on_reserved [corners $box] $reserved $half]} {
        incr m6_shapes
      }
    }
  }
}
if {$m6_shapes == 0} {
  pass "no slice shape on a reserved M6 track"
} else {
  miss "$m6_shapes slice shapes on reserved M6 tracks"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
puts "Scan chains"

proc is_register {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match ICG* [$master getName]]} {
    return 0
  }
  return [expr {[$master findMTerm CLK] ne "NULL"}]
}

# Each chain is traced back from scan_out, since every SI has one driver.
# Buffers and inverters on the way, such as port or hold buffers, are passed.
set on_chain {}
foreach chain {0 1} {
  set head [$block findBTerm "scan_in\[$chain\]"]
  set tail [$block findBTerm "scan_out\[$chain\]"]
  if {$head eq "NULL" || $tail eq "NULL"} {
    miss "chain $chain has no scan ports"
    continue
  }
  set net [$tail getNet]
  set length 0
  set ended 0
  while {$net ne "NULL" && $length <= 100000} {
    if {[lsearch -exact [$net getBTerms] $head] >= 0} {
      set ended 1
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set cell_inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend cell_inputs $iterm
      }
    }
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set on_chain [$inst getName] $chain
      incr length
      set net [[$inst findITerm SI] getNet]
    } elseif {[llength $cell_inputs] == 1} {
      set net [[lindex $cell_inputs 0] getNet]
    } else {
      break
    }
  }
  if {$ended && $length > 0} {
    pass "chain $chain: scan_in\[$chain\] to scan_out\[$chain\] through $length flops"
  } else {
    miss "chain $chain: traced back $length flops from scan_out\[$chain\] without reaching scan_in\[$chain\]"
  }
}

set registers 0
set off_chain 0
set kept 0
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  incr registers
  set name [$inst getName]
  set exempt 0
  foreach pattern $excluded {
    if {[string match $pattern $name]} {
      set exempt 1
    }
  }
  if {$exempt} {
    incr kept
  } elseif {![dict exists $on_chain $name]} {
    incr off_chain
    if {$off_chain <= 5} {
      puts "        $name ([[$inst getMaster] getName]) is on no chain"
    }
  }
}
if {$off_chain == 0 && $registers > 0} {
  pass "$registers registers, [dict size $on_chain] on chains, $kept excluded"
} else {
  miss "$off_chain of $registers registers on no chain"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures > 0} {
  puts "check_slice_floorplan: FAIL, $failures misses"
  exit 1
}
puts "check_slice_floorplan: PASS"
exit 0

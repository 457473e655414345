# ============================================================================
# stacks.tcl    Via stacks from M8 to M5 and M9 feed points
# ============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set via56 [$tech findVia VIA56]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]

# ----------------------------------------------------------------------------
# Track grids
# ----------------------------------------------------------------------------

# The slices leave every third M6 track to the top, counted from the M6
# grid origin. A stack may cross M6 on those tracks only.
lassign [[$block findTrackGrid $m6] getGridPatternY 0] m6_origin m6_count m6_step
set reserved_step [expr {3 * $m6_step}]
lassign [[$block findTrackGrid $m7] getGridPatternX 0] m7_origin m7_count m7_step

# Every stack pad is a minimum-width wire on its track, long enough for the
# minimum area of M6 and M7 (0.0022 um2 at 0.032 um wide).
set half_width [expr {[$m6 getWidth] / 2}]
set half_pad   [expr {round(0.036 * $dbu)}]
set stacks_per_crossing $::env(TOP_STACKS_PER_CROSSING)

proc net_shapes {net layer} {
  set rects {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $layer} {
        lappend rects [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return $rects
}

proc slice_pin_shapes {block net_name layer} {
  set rects {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    if {[$inst getOrient] ne "R0"} {
      utl::error FLW 921 "[$inst getName] is not R0, so its supply pins can't be read unrotated"
    }
    lassign [$inst getLocation] x y
    set mterm [$master findMTerm $net_name]
    if {$mterm eq "NULL"} {
      utl::error FLW 922 "[$master getName] has no $net_name pin"
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $layer} {
          lappend rects [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
      }
    }
  }
  return $rects
}

# ----------------------------------------------------------------------------
# Stacks
# ----------------------------------------------------------------------------

# Each M8 strap reaches every M5 supply shape of its net below it, both the
# slices' pins and the band straps, through V5, V6 and V7 on one point.
set margin [expr {round(0.04 * $dbu)}]
foreach net_name {VDD VSS} {
  set net   [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  set targets [concat [slice_pin_shapes $block $net_name $m5] [net_shapes $net $m5]]
  set straps  [net_shapes $net $m8]
  set count 0

  foreach strap $straps {
    lassign $strap sx0 sy0 sx1 sy1
    foreach target $targets {
      lassign $target tx0 ty0 tx1 ty1
      if {$tx1 <= $sx0 || $tx0 >= $sx1} {
        continue
      }
      set y_lo [expr {max($sy0, $ty0) + $margin}]
      set y_hi [expr {min($sy1, $ty1) - $margin}]
      if {$y_hi < $y_lo} {
        continue
      }

      # Reserved tracks inside the overlap, nearest the middle of the M5
      # shape first. Sign-off draws a slice's current from its pins' middle.
      set middle [expr {($ty0 + $ty1) / 2}]
      set tracks {}
      set first [expr {int(ceil(double($y_lo - $m6_origin) / $reserved_step))}]
      for {set y [expr {$m6_origin + $first * $reserved_step}]} {$y <= $y_hi} {incr y $reserved_step} {
        lappend tracks [list [expr {abs($y - $middle)}] $y]
      }
      set tracks [lrange [lsort -integer -index 0 $tracks] 0 [expr {$stacks_per_crossing - 1}]]

      # V5 on the M5 shape, V6 and V7 on the nearest M7 track
      set x5 [expr {($tx0 + $tx1) / 2}]
      set x7 [expr {$m7_origin + round(double($x5 - $m7_origin) / $m7_step) * $m7_step}]
      if {$x7 - [$m5 getWidth] / 2 >= $tx0 && $x7 + [$m5 getWidth] / 2 <= $tx1} {
        set x5 $x7
      }
      foreach track $tracks {
        set y [lindex $track 1]
        odb::dbSBox_create $swire $via56 $x5 $y STRIPE
        odb::dbSBox_create $swire $m6 [expr {min($x5, $x7) - $half_pad}] [expr {$y - $half_width}] \
          [expr {max($x5, $x7) + $half_pad}] [expr {$y + $half_width}] STRIPE
        odb::dbSBox_create $swire $via67 $x7 $y STRIPE
        odb::dbSBox_create $swire $m7 [expr {$x7 - $half_width}] [expr {$y - $half_pad}] \
          [expr {$x7 + $half_width}] [expr {$y + $half_pad}] STRIPE
        odb::dbSBox_create $swire $via78 $x7 $y STRIPE
        incr count
      }
    }
  }
  utl::info FLW 923 "$net_name: $count stacks from [llength $straps] M8 straps to [llength $targets] M5 shapes"
}

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

# The chip feeds the block through flip-chip bumps on a square array,
# VDD and VSS alternating as on a checkerboard. A bump's supply pin is the
# part of its net's M9 straps under its pad, which is where the pad's vias
# land. A strap only partly under the pad is left out, because sign-off
# widens every source to the full width of its strap.
set bump_pitch [expr {round($::env(TOP_BUMP_PITCH_UM) * $dbu)}]
set half_pad   [expr {round($::env(TOP_BUMP_PAD_UM) * $dbu / 2)}]
lassign $::env(TOP_BUMP_ORIGIN_UM) origin_x origin_y
set origin_x [expr {round($origin_x * $dbu)}]
set origin_y [expr {round($origin_y * $dbu)}]
set die [$block getDieArea]

foreach net_name {VDD VSS} parity {0 1} {
  set net   [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set straps [net_shapes $net $m9]
  set bumps 0
  set boxes 0

  for {set column 0} {$origin_x + $column * $bump_pitch + $half_pad <= [$die xMax]} {incr column} {
    set x [expr {$origin_x + $column * $bump_pitch}]
    for {set row 0} {$origin_y + $row * $bump_pitch + $half_pad <= [$die yMax]} {incr row} {
      set y [expr {$origin_y + $row * $bump_pitch}]
      if {($column + $row) % 2 != $parity} {
        continue
      }
      set bpin ""
      foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1
        set y0 [expr {max($sy0, $y - $half_pad)}]
        set y1 [expr {min($sy1, $y + $half_pad)}]
        if {$sx0 < $x - $half_pad || $sx1 > $x + $half_pad || $y1 <= $y0} {
          continue
        }
        if {$bpin eq ""} {
          set bpin [odb::dbBPin_create $bterm]
          $bpin setPlacementStatus FIRM
          incr bumps
        }
        odb::dbBox_create $bpin $m9 $sx0 $y0 $sx1 $y1
        incr boxes
      }
    }
  }
  if {$bumps == 0} {
    utl::error FLW 925 "no $net_name bump lands on an M9 strap of its net"
  }
  utl::info FLW 924 "$net_name: $bumps bumps on $boxes M9 strap pieces"
}

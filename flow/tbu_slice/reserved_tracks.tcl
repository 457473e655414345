# ============================================================================
# reserved_tracks.tcl    Slice M6 shapes on the top's tracks
# ============================================================================
# Run with openroad on the final slice or the database that
# RESERVED_TRACKS_DB names. Any M6 shape of the slice that overlaps a
# reserved track stops the run.

if {[ord::get_db_block] eq "NULL"} {
  set database build/tbu_slice/results/asap7/tbu_slice/base/6_final.odb
  if {[info exists ::env(RESERVED_TRACKS_DB)]} {
    set database $::env(RESERVED_TRACKS_DB)
  }
  if {![file exists $database]} {
    utl::error FLW 881 "$database does not exist"
  }
  read_db $database
}

set block [ord::get_db_block]
set m6    [[ord::get_db_tech] findLayer M6]
set half  [expr {[$m6 getWidth] / 2}]

# Every third M6 track from the first belongs to the top.
set reserved {}
set index 0
foreach y [[$block findTrackGrid $m6] getGridY] {
  if {$index % 3 == 0} {
    lappend reserved $y
  }
  incr index
}
if {[llength $reserved] == 0} {
  utl::error FLW 882 "no M6 tracks in the database"
}

proc on_reserved {y0 y1 reserved half} {
  foreach y $reserved {
    if {$y0 < $y + $half && $y1 > $y - $half} {
      return 1
    }
  }
  return 0
}

# M6 boxes of a placed via, from the via's own boxes moved to its place.
proc via_m6_boxes {shape via m6} {
  set bbox [$via getBBox]
  set dx [expr {[$shape xMin] - [$bbox xMin]}]
  set dy [expr {[$shape yMin] - [$bbox yMin]}]
  set boxes {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $m6} {
      lappend boxes [list [expr {[$box yMin] + $dy}] [expr {[$box yMax] + $dy}]]
    }
  }
  return $boxes
}

set m6_shapes 0
set hits 0
set paths  [odb::dbWirePathItr]
set path   [odb::dbWirePath]
set step   [odb::dbWirePathShape]
foreach net [$block getNets] {
  set spans {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $step]} {
        set shape [$step cget -shape]
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          lappend spans {*}[via_m6_boxes $shape $via $m6]
        } elseif {[$shape getTechLayer] eq $m6} {
          lappend spans [list [$shape yMin] [$shape yMax]]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq $m6} {
            lassign [$sbox getViaXY] x y
            lappend spans [list [expr {[$box yMin] + $y}] [expr {[$box yMax] + $y}]]
          }
        }
      } elseif {[$sbox getTechLayer] eq $m6} {
        lappend spans [list [$sbox yMin] [$sbox yMax]]
      }
    }
  }
  foreach span $spans {
    incr m6_shapes
    if {[on_reserved {*}$span $reserved $half]} {
      incr hits
      if {$hits <= 10} {
        utl::warn FLW 883 "[$net getName]: M6 shape at y [format %.3f [expr {double([lindex $span 0]) / [$block getDbUnitsPerMicron]}]] um on a reserved track"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m6} {
        incr m6_shapes
        if {[on_reserved [$box yMin] [$box yMax] $reserved $half]} {
          incr hits
        }
      }
    }
  }
}

if {$hits > 0} {
  utl::error FLW 884 "reserved M6 tracks: $hits of $m6_shapes M6 shapes touch one of [llength $reserved] tracks"
}
utl::info FLW 885 "reserved M6 tracks: 0 of $m6_shapes M6 shapes touch one of [llength $reserved] tracks"

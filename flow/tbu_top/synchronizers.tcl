# ============================================================================
# synchronizers.tcl    Pin reset synchronizers fixed beside their pins
# ============================================================================

# Each core port gates its readies and valids at the north edge from its
# own synchronizer within the cycle. The synchronizer's cells are fixed in
# the top row over the channel between the port's two slices, so that no
# gate is more than half a slice pair away. The resolve and tile pins on the
# south edge have one more in the bottom row. Their input, rst_n, has most
# of a period to spare. Fences would serve as well, but the detailed
# improver and check_placement both stop on them (DPL-0400 and a range
# error).
set block [ord::get_db_block]

set top_row    ""
set bottom_row ""
foreach row [$block getRows] {
  set row_y [[$row getBBox] yMin]
  if {$top_row eq "" || $row_y > [[$top_row getBBox] yMin]} {
    set top_row $row
  }
  if {$bottom_row eq "" || $row_y < [[$bottom_row getBBox] yMin]} {
    set bottom_row $row
  }
}

proc free_spot {x width taken} {
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $taken {
      lassign $span lo hi
      if {$x < $hi && $x + $width > $lo} {
        set x $hi
        set moved 1
      }
    }
  }
  return $x
}

# The cells stand side by side about x, or from x eastwards for the edge
# "west", each moved east past the taps, endcaps and cells already in the
# row.
proc fix_in_row {name x row {align centre}} {
  set block      [ord::get_db_block]
  set dbu        [$block getDbUnitsPerMicron]
  set row_box    [$row getBBox]
  set row_x      [$row_box xMin]
  set row_y      [$row_box yMin]
  set site_width [[$row getSite] getWidth]

  set taken {}
  set cells {}
  set width 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && [$box yMin] < [$row_box yMax] && [$box yMax] > $row_y} {
      lappend taken [list [$box xMin] [$box xMax]]
    }
    if {[string match $name/* [$inst getName]]} {
      lappend cells $inst
      incr width [[$inst getMaster] getWidth]
    }
  }
  if {![llength $cells]} {
    utl::error FLW 951 "no instance of $name to place"
  }

  set start $x
  if {$align eq "centre"} {
    set start [expr {$x - $width / 2}]
  }
  set x [expr {$row_x + (($start - $row_x) / $site_width) * $site_width}]
  foreach inst $cells {
    set cell_width [[$inst getMaster] getWidth]
    set x [free_spot $x $cell_width $taken]
    place_inst -name [$inst getName] \
      -location [list [expr {double($x) / $dbu}] [expr {double($row_y) / $dbu}]] \
      -orientation [$row getOrient] -status FIRM
    lappend taken [list $x [expr {$x + $cell_width}]]
    set x [expr {$x + $cell_width}]
  }
  utl::info FLW 952 [format "%s: %d cells fixed in row %s from x %.1f um" \
    $name [llength $cells] [$row getName] [expr {double($start) / $dbu}]]
}

# ----------------------------------------------------------------------------
# North: core ports
# ----------------------------------------------------------------------------

for {set port 0} {$port < 4} {incr port} {
  set west [[$block findInst u_slice[expr {2 * $port}]] getBBox]
  set east [[$block findInst u_slice[expr {2 * $port + 1}]] getBBox]
  fix_in_row u_port${port}_reset_sync [expr {([$west xMax] + [$east xMin]) / 2}] $top_row
}

# ----------------------------------------------------------------------------
# South: resolve stream and tile scheduler
# ----------------------------------------------------------------------------

# The cells start at the west edge of slice 4, between the resolve pins
# about the centre and the tile pins under slice 4. The clock pin may lie
# up to 2 um east of the centre, and the clock tree script later fixes the
# clock root under it without looking for other cells, so the cells keep
# east of that window.
fix_in_row u_south_reset_sync [[[$block findInst u_slice4] getBBox] xMin] $bottom_row west

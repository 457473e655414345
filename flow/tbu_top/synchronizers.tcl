# ============================================================================
# synchronizers.tcl    Port reset synchronizers fixed above their ports
# ============================================================================

# Each core port gates its readies and valids at the north edge from its
# own synchronizer within the cycle. The synchronizer's cells are fixed in
# the top row over the channel between the port's two slices, so that no
# gate is more than half a slice pair away. Their input, rst_n, has most of
# a period to spare. Fences would serve as well, but the detailed improver
# and check_placement both stop on them (DPL-0400 and a range error).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set top_row ""
foreach row [$block getRows] {
  if {$top_row eq "" || [[$row getBBox] yMin] > [[$top_row getBBox] yMin]} {
    set top_row $row
  }
}
set row_box    [$top_row getBBox]
set row_x      [$row_box xMin]
set row_y      [$row_box yMin]
set site_width [[$top_row getSite] getWidth]

# Taps and endcaps already stand in the row.
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isPlaced] && [$box yMin] < [$row_box yMax] && [$box yMax] > $row_y} {
    lappend taken [list [$box xMin] [$box xMax]]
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

for {set port 0} {$port < 4} {incr port} {
  set name  u_port${port}_reset_sync
  set cells {}
  set width 0
  foreach inst [$block getInsts] {
    if {[string match $name/* [$inst getName]]} {
      lappend cells $inst
      incr width [[$inst getMaster] getWidth]
    }
  }
  if {![llength $cells]} {
    utl::error FLW 951 "no instance of $name to place"
  }

  set west   [[$block findInst u_slice[expr {2 * $port}]] getBBox]
  set east   [[$block findInst u_slice[expr {2 * $port + 1}]] getBBox]
  set centre [expr {([$west xMax] + [$east xMin]) / 2}]
  set x [expr {$row_x + (($centre - $width / 2 - $row_x) / $site_width) * $site_width}]
  foreach inst $cells {
    set cell_width [[$inst getMaster] getWidth]
    set x [free_spot $x $cell_width $taken]
    place_inst -name [$inst getName] \
      -location [list [expr {double($x) / $dbu}] [expr {double($row_y) / $dbu}]] \
      -orientation [$top_row getOrient] -status FIRM
    lappend taken [list $x [expr {$x + $cell_width}]]
    set x [expr {$x + $cell_width}]
  }
  utl::info FLW 952 [format "%s: %d cells fixed in the top row at x %.1f um" \
    $name [llength $cells] [expr {double($centre) / $dbu}]]
}

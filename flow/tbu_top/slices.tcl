# ============================================================================
# slices.tcl    Row of eight slices and rows in the bands
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

lassign $::env(TOP_SLICE_ROW) row_x row_y slice_pitch

# ----------------------------------------------------------------------------
# Slices west to east
# ----------------------------------------------------------------------------

# Slice i holds quads with qx mod 8 = i, so slices 2i and 2i+1 sit side by
# side under core port i. Every slice keeps R0, with its pins to the north.
for {set index 0} {$index < 8} {incr index} {
  set name u_slice$index
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 911 "no instance $name"
  }
  place_macro -macro_name $name \
    -location [list [expr {$row_x + $index * $slice_pitch}] $row_y] \
    -orientation R0
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Rows in the bands only
# ----------------------------------------------------------------------------

# Rows beside the slices would be a few microns wide and get no taps, so the
# channels and edges carry routing only.
set slice_height [[[$block findInst u_slice0] getMaster] getHeight]
set halo   [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set row_lo [expr {round($row_y * $dbu) - $halo}]
set row_hi [expr {round($row_y * $dbu) + $slice_height + $halo}]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $row_lo && [$box yMin] < $row_hi} {
    odb::dbRow_destroy $row
    incr removed
  }
}
utl::info FLW 912 "Removed $removed rows beside the slice row, [llength [$block getRows]] left in the bands"

source $::env(TOP_FLOW_DIR)/stations.tcl

# ============================================================================
# stations.tcl    Resolve stations fenced under their slices
# ============================================================================

# The placer put the data stations of the western slices beside the
# collector (slice 0's at x 405 um in run T22), so slice 0's data still
# crossed 345 um before its register. Each slice's request and data
# stations are fenced into a strip of the south band under that slice,
# between the slice's halo and the clock tap row, so that the long wire
# lies between station and collector, where the path starts at a register.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set halo     [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set tap_gap  [expr {round(($::env(TOP_CLOCK_TAP_OFFSET_UM) - 0.5) * $dbu)}]

for {set index 0} {$index < 8} {incr index} {
  set slice [$block findInst u_slice$index]
  set box   [$slice getBBox]
  set members {}
  foreach inst [$block getInsts] {
    if {[string match u_resolve_station_slice$index/* [$inst getName]] ||
        [string match u_request_station_slice$index/* [$inst getName]]} {
      lappend members $inst
    }
  }
  if {![llength $members]} {
    utl::error FLW 931 "no station cells of u_slice$index"
  }
  set region [odb::dbRegion_create $block station_slice$index]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [$box xMin] [expr {[$box yMin] - $tap_gap}] \
    [$box xMax] [expr {[$box yMin] - $halo}]
  set group [odb::dbGroup_create $region station_slice$index]
  foreach inst $members {
    $group addInst $inst
  }
  utl::info FLW 932 [format "station_slice%d: %d cells in %.1f to %.1f um, y %.2f to %.2f um" \
    $index [llength $members] [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
    [expr {double([$box yMin] - $tap_gap) / $dbu}] [expr {double([$box yMin] - $halo) / $dbu}]]
}

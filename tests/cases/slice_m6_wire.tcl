# ============================================================================
# slice_m6_wire.tcl    Copy of the slice with M6 on a reserved track
# ============================================================================
# Writes build/checks/cases/slice_m6_reserved.odb, the slice database that
# CASE_SLICE_DB names with a 10 um M6 wire of the clk net centred on the
# first reserved track (the first M6 track).

set source build/tbu_slice/results/asap7/tbu_slice/base/6_final.odb
if {[info exists ::env(CASE_SLICE_DB)]} {
  set source $::env(CASE_SLICE_DB)
}
set target build/checks/cases/slice_m6_reserved.odb

read_db $source
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set m6    [[ord::get_db_tech] findLayer M6]

set y    [lindex [[$block findTrackGrid $m6] getGridY] 0]
set half [expr {[$m6 getWidth] / 2}]
set x    [expr {[[$block getCoreArea] xMin] + 10 * $dbu}]

set wire [odb::dbSWire_create [$block findNet clk] ROUTED]
odb::dbSBox_create $wire $m6 $x [expr {$y - $half}] [expr {$x + 10 * $dbu}] [expr {$y + $half}] STRIPE

file mkdir [file dirname $target]
write_db $target
puts "slice_m6_wire: M6 wire at y [expr {double($y) / $dbu}] um in $target"

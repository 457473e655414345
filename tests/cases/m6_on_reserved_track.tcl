# ============================================================================
# m6_on_reserved_track.tcl    Deliberate test bug: slice M6 on a top track
# ============================================================================
# Draws one M6 wire of a signal net along the tenth reserved track of the
# final slice, so that reserved_tracks.tcl must stop on it.

set final build/tbu_slice/results/asap7/tbu_slice/base/6_final.odb
read_db $final
set block [ord::get_db_block]
set m6    [[ord::get_db_tech] findLayer M6]
set y     [lindex [[$block findTrackGrid $m6] getGridY] 27]
set half  [expr {[$m6 getWidth] / 2}]
set net   [$block findNet rd_valid]
set swire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $swire $m6 20000 [expr {$y - $half}] 30000 [expr {$y + $half}] STRIPE
write_db $final

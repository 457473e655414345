# ============================================================================
# unmoved_shift.tcl    Copy of the slice with 4% of its cells moved
# ============================================================================
# Writes build/checks/cases/slice_moved.odb from the slice database that
# CASE_SLICE_DB names, with every 25th logic cell one site to the right,
# so that unmoved_share.tcl must fail on it.

set source build/tbu_slice/results/asap7/tbu_slice/base/6_final.odb
if {[info exists ::env(CASE_SLICE_DB)]} {
  set source $::env(CASE_SLICE_DB)
}
set target build/checks/cases/slice_moved.odb

read_db $source
set block [ord::get_db_block]
set site  [[lindex [$block getRows] 0] getSite]

set index 0
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} {
    continue
  }
  if {[incr index] % 25 == 0} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + [$site getWidth]}] $y
    incr moved
  }
}
puts "unmoved_shift: $moved cells moved"

file mkdir [file dirname $target]
write_db $target

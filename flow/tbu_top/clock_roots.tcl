# ============================================================================
# clock_roots.tcl    Core clock split into slice and band roots
# ============================================================================

# The tree builder balances every sink of a net to one latency, but the
# slices' boundary registers sit one slice insertion delay behind their
# clock pins. The slice clock pins and the band registers therefore get a
# root and a tree each, and delay stages align them after the build.
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set root_master [$db findMaster $::env(TOP_CLOCK_ROOT_CELL)]
if {$root_master eq "NULL"} {
  utl::error FLW 961 "no master $::env(TOP_CLOCK_ROOT_CELL) for the clock roots"
}

set clk_port [$block findBTerm clk]
set clk_net  [$clk_port getNet]
set pin_box  [$clk_port getBBox]
set core     [$block getCoreArea]

# ----------------------------------------------------------------------------
# Roots at the clock pin
# ----------------------------------------------------------------------------

set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set y [expr {max([$pin_box yMin], [$core yMin])}]
set slice_net [odb::dbNet_create $block clk_slices]
set band_net  [odb::dbNet_create $block clk_band]
$slice_net setSigType CLOCK
$band_net  setSigType CLOCK

set slice_sinks 0
set band_sinks  0
foreach iterm [$clk_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  $iterm disconnect
  if {[[$inst getMaster] isBlock]} {
    $iterm connect $slice_net
    incr slice_sinks
  } else {
    $iterm connect $band_net
    incr band_sinks
  }
}
if {$slice_sinks != 8} {
  utl::error FLW 962 "clk reaches $slice_sinks slice clock pins, expected 8"
}

foreach {name net offset} [list clk_slice_root $slice_net -1 clk_band_root $band_net 1] {
  set inst [odb::dbInst_create $block $root_master $name]
  [$inst findITerm A] connect $clk_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {$x + $offset * [$root_master getWidth]}] $y
  $inst setPlacementStatus PLACED
}

utl::info FLW 963 "clk split: 8 slice clock pins on clk_slices, $band_sinks band sinks on clk_band"

# ============================================================================
# feed_points.tcl    IR feed points from the M9 supply pins
# ============================================================================

# Writes the [power] sources of signoff/tbu_top.toml from the supply pins
# that stacks.tcl put on the M9 straps, one point at the centre of each.
# Usage: FEED_DB=<odb> FEED_OUT=<file> openroad -no_init -exit flow/tbu_top/feed_points.tcl
read_db $::env(FEED_DB)
set out [open $::env(FEED_OUT) w]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    utl::error FLW 991 "no $net_name supply pin"
  }
  set points {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend points [format {["M9", %.3f, %.3f]} \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  if {![llength $points]} {
    utl::error FLW 992 "$net_name has no supply pin on M9"
  }
  puts $out "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
}
close $out

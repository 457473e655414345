# ============================================================================
# route_prepare.tcl    Clock nets at default spacing for detailed routing
# ============================================================================

# The tree's root nets carry a double-spacing rule. Beside the obstructions
# over the reserved M6 tracks, which the router treats as wires, that
# spacing can't be met, and it left four M6 spacing markers on clk that no
# iteration cleared. The rule is taken off before detailed routing.
set cleared {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend cleared [$net getName]
    $net setNonDefaultRule NULL
  }
}
utl::info FLW 879 "non-default rule taken off [llength $cleared] nets: [join [lrange $cleared 0 5] {, }]"

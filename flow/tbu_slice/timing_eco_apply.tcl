# ============================================================================
# timing_eco_apply.tcl    Vt swaps of the timing ECO on the routed slice
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

set block [ord::get_db_block]

# Routed nets and their total wire length
proc wiring {} {
  set count 0
  set length 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr count
      incr length [$wire length]
    }
  }
  return [list $count $length]
}

set wired [wiring]
set file  [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt]
set swaps 0
foreach line [split [read $file] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line name master_name
  set inst   [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 900 "swap list names $name or $master_name, which the database lacks"
  }
  $inst swapMaster $master
  incr swaps
}
close $file

if {[wiring] ne $wired} {
  utl::error FLW 901 "the swaps changed the routing from $wired to [wiring] (nets, length)"
}
utl::info FLW 902 "$swaps Vt swaps made, routing unchanged ([lindex $wired 0] nets)"

write_db $::env(RESULTS_DIR)/5_4_eco.odb

# ============================================================================
# unmoved_share.tcl    Frozen slice cells left in place by an ECO
# ============================================================================
# Run with openroad -no_init. UNMOVED_FROZEN_DB and UNMOVED_ECO_DB name the
# two databases. Filler and decap cells (CORE SPACER) are left out, since
# the fill step makes them again.

foreach variable {UNMOVED_FROZEN_DB UNMOVED_ECO_DB} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    puts "unmoved_share: FAIL, $variable names no database"
    exit 1
  }
}
set minimum 97.0

proc read_cells {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    dict set cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $cells
}

set frozen [read_cells $::env(UNMOVED_FROZEN_DB)]
set eco    [read_cells $::env(UNMOVED_ECO_DB)]

# ----------------------------------------------------------------------------
# Share
# ----------------------------------------------------------------------------
set unmoved 0
set moved   0
set removed 0
set resized 0
dict for {name place} $frozen {
  if {![dict exists $eco $name]} {
    incr removed
    continue
  }
  set now [dict get $eco $name]
  if {[lrange $now 0 1] ne [lrange $place 0 1]} {
    incr moved
    continue
  }
  incr unmoved
  if {[lindex $now 2] ne [lindex $place 2]} {
    incr resized
  }
}
set added 0
dict for {name place} $eco {
  if {![dict exists $frozen $name]} {
    incr added
  }
}

set total [dict size $frozen]
if {$total == 0} {
  puts "unmoved_share: FAIL, the frozen database has no cells"
  exit 1
}
set share [expr {100.0 * $unmoved / $total}]
puts [format "unmoved_share: %d of %d frozen cells in place (%.2f%%), %d moved, %d removed, %d resized in place, %d added" \
  $unmoved $total $share $moved $removed $resized $added]
if {$share < $minimum} {
  puts [format "unmoved_share: FAIL, %.2f%% is below %.1f%%" $share $minimum]
  exit 1
}
puts [format "unmoved_share: PASS, %.2f%% is at least %.1f%%" $share $minimum]

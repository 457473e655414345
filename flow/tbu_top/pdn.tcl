# ============================================================================
# pdn.tcl    Top grid on M8 and M9 with band rails
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# The M5 straps serve the band cells. The slices block M1 to M5, so pdngen
# leaves them out over the slice row. M6 and M7 carry no straps, because the
# top routes its signals there, and stacks.tcl joins M8 to M5.
define_pdn_grid -name top -voltage_domains CORE

# Sign-off draws each slice's whole current from the middle of its M5 pins.
# The gap between a VSS and a VDD strap of M8 is put on that line, so both
# rails have stacks equally near it.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set slice_middle ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin_box [[lindex [[[$inst getMaster] findMTerm VDD] getMPins] 0] getBBox]
    set slice_y [lindex [$inst getLocation] 1]
    set slice_middle [expr {$slice_y + ([$pin_box yMin] + [$pin_box yMax]) / 2}]
    break
  }
}
if {$slice_middle eq ""} {
  utl::error FLW 926 "no slice is placed, so the M8 straps have no reference"
}
set m8_spacing 0.4
set m8_width   [expr {round($::env(TOP_M8_WIDTH_UM) * $dbu)}]
set m8_pitch   [expr {round($::env(TOP_M8_PITCH_UM) * $dbu)}]
set m8_first   [expr {$slice_middle - [[$block getCoreArea] yMin] \
  - round($m8_spacing * $dbu / 2) - $m8_width}]
set m8_offset  [expr {double($m8_first % $m8_pitch + $m8_width / 2) / $dbu}]

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M8 -width $::env(TOP_M8_WIDTH_UM) -spacing $m8_spacing \
  -pitch $::env(TOP_M8_PITCH_UM) -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width $::env(TOP_M9_WIDTH_UM) -spacing 0.4 \
  -pitch $::env(TOP_M9_PITCH_UM) -offset 2.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# pdngen's own V8 array between the wide straps fails the GDS wire check, so
# the cuts are spread to 0.114 um.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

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

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M8 -width $::env(TOP_M8_WIDTH_UM) -spacing 0.4 \
  -pitch $::env(TOP_M8_PITCH_UM) -offset 1.0
add_pdn_stripe -grid top -layer M9 -width $::env(TOP_M9_WIDTH_UM) -spacing 0.4 \
  -pitch $::env(TOP_M9_PITCH_UM) -offset 2.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# pdngen's own V8 array between the wide straps fails the GDS wire check, so
# the cuts are spread to 0.114 um.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ============================================================================
# slice_modes.tcl    Slice constraints of one mode, written flat
# ============================================================================

set kit $::env(FLOW_HOME)/platforms/asap7

foreach name {MODES_DB MODES_SPEF} {
  if {![file exists $::env($name)]} {
    utl::error FLW 977 "$name: $::env($name) does not exist"
  }
}

# ----------------------------------------------------------------------------
# Libraries of the slow corner
# ----------------------------------------------------------------------------

foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                     OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                     SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_$name
  }
}
read_liberty $kit/lib/NLDM/fakeram7_256x32.lib

read_db $::env(MODES_DB)
read_spef $::env(MODES_SPEF)

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------

# The port delays count from the mean clock arrival at the registers, which
# only a built tree gives. With the flag set, every delay is written with the
# register clock pin nearest that mean as its reference pin.
set ::clock_tree_built 1
read_sdc constraints/tbu_slice.sdc
write_sdc $::env(MODES_SDC)

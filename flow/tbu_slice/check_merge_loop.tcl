# ============================================================================
# check_merge_loop.tcl    No hold buffer between SRAM read and write pins
# ============================================================================
# Run with openroad on the final slice or the database that MERGE_LOOP_DB
# names. It stops with an error on any hold buffer in the merge loop.

set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
}
set database build/tbu_slice/results/asap7/tbu_slice/base/6_final.odb
if {[info exists ::env(MERGE_LOOP_DB)]} {
  set database $::env(MERGE_LOOP_DB)
}
if {![file exists $database]} {
  utl::error FLW 889 "$database does not exist"
}

foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib* \
                         $platform/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_db $database

source flow/tbu_slice/slice_timing.tcl
report_hold_buffers

# ============================================================================
# final_report.tcl    Extracted timing at each corner
# ============================================================================

source flow/tbu_slice/slice_timing.tcl

# The stock report reads the SPEF once for all corners, which leaves the
# fast corner a few ps off. It is read again into each corner.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

report_slice_timing "final, extracted"
report_sram_clocks
report_hold_buffers

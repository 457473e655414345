# ============================================================================
# route_hold.tcl    Merge loop nets held through global route repair
# ============================================================================

source flow/tbu_slice/slice_timing.tcl

# Repair at global route inserts hold buffers too. Holding the merge loop
# nets keeps them on the flop side of the forwarding mux, as after the tree.
set ::merge_nets [merge_loop_nets]
set_dont_touch [get_nets $::merge_nets]
utl::info FLW 874 "[llength $::merge_nets] merge loop nets held during repair"

# The rounding unorm ECO of the slice, in the routed top

[files]
synth = "build/tbu_top/results/asap7/tbu_top/base/1_2_yosys.v"
odb = "build/tbu_top/results/asap7/tbu_top/unorm/6_final.odb"
gds = "build/tbu_top/results/asap7/tbu_top/unorm/6_final.gds"

[[macro]]
name = "tbu_slice"
lef = "build/tbu_slice_eco/abstract/tbu_slice.lef"
gds = "build/tbu_slice_eco/results/asap7/tbu_slice/base/6_final.gds"
lib = { slow = "build/tbu_slice_eco/abstract/tbu_slice_slow.lib", typical = "build/tbu_slice_eco/abstract/tbu_slice_typical.lib", fast = "build/tbu_slice_eco/abstract/tbu_slice_fast.lib" }

[frozen]
# The top's own database is the frozen one copied, so the start is given as
# the frozen top's DEF: sign-off refuses a start database identical to the
# final layout.
start = "$frozen/6_final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the change lies inside the slice, whose outline and pins stay frozen, so the top's netlist, clock tree and placement stay as they are"

# ECO of the base slice: the rounding unorm conversion on the frozen routed database

[files]
synth = "build/tbu_slice_eco/results/asap7/tbu_slice/base/1_2_yosys.v"
odb = "build/tbu_slice_eco/results/asap7/tbu_slice/base/6_final.odb"
gds = "build/tbu_slice_eco/results/asap7/tbu_slice/base/6_final.gds"

[frozen]
start = "$frozen/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_packer/g_lane*/u_*_unorm/*"]
reason = "the packer's unorm cells are patched for rounding; every other frozen cell, the SRAMs included, stays in place"

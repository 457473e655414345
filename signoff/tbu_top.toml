include = ["signoff/tbu_top.limits.toml", "signoff/tbu_top/common.toml", "signoff/tbu_top/feed_points.toml"]
design = "designs/tbu_top.json"
patience = 4
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/tbu_top/results/asap7/tbu_top/base/1_2_yosys.v"
odb = "build/tbu_top/results/asap7/tbu_top/eco/6_final.odb"
gds = "build/tbu_top/results/asap7/tbu_top/eco/6_final.gds"

[[macro]]
name = "tbu_slice"
lef = "build/tbu_slice/abstract/tbu_slice.lef"
gds = "build/tbu_slice/results/asap7/tbu_slice/base/6_final.gds"
lib = { slow = "build/tbu_slice/abstract/tbu_slice_slow.lib", typical = "build/tbu_slice/abstract/tbu_slice_typical.lib", fast = "build/tbu_slice/abstract/tbu_slice_fast.lib" }

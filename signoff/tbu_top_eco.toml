include = ["signoff/tbu_top.limits.toml", "signoff/tbu_top/common.toml", "signoff/tbu_top/feed_points.toml",
           "signoff/tbu_top_eco/$variant.toml"]
name = "tbu_top-$variant"
design = "designs/tbu_top_eco.json"
patience = 4
related_clocks = [["clk", "aclk"]]

# The top build that the change goes into, which [frozen] compares with.
# Another build is named with -D frozen=FOLDER.
[vars]
variant = "unorm"
frozen = "build/tbu_top/results/asap7/tbu_top/eco"

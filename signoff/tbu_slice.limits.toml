# Lempa-TBU slice partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 44000                      # ceiling: twice the slice estimate of 22,000

[limits]
ir_drop_pct = 1.0                  # slice share of the 3% per rail

[power]
macro_mw.fakeram7_256x32 = 1.5     # every SRAM counted as active

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Outline frozen at RTL freeze from 52% utilization: 107.136 x 105.570 um
[[goal]]
figure = "die_area_um2"
max = 11311

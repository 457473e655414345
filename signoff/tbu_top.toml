include = "signoff/tbu_top.limits.toml"
design = "designs/tbu_top.json"
patience = 4
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/tbu_top/results/asap7/tbu_top/base/1_2_yosys.v"
odb = "build/tbu_top/results/asap7/tbu_top/base/6_final.odb"
gds = "build/tbu_top/results/asap7/tbu_top/base/6_final.gds"

# The chip grid feeds the block at bumps on M9, every TOP_FEED_PITCH_UM along
# each strap. The points are the supply pins that flow/tbu_top/stacks.tcl puts
# there, printed by flow/tbu_top/feed_points.tcl from the final database.
[power]
mode = "func"
sources.VDD = [
  ["M9", 5.080, 131.080],
  ["M9", 5.080, 91.080],
  ["M9", 5.080, 51.080],
  ["M9", 5.080, 11.080],
  ["M9", 25.080, 131.080],
  ["M9", 25.080, 91.080],
  ["M9", 25.080, 51.080],
  ["M9", 25.080, 11.080],
  ["M9", 45.080, 131.080],
  ["M9", 45.080, 91.080],
  ["M9", 45.080, 51.080],
  ["M9", 45.080, 11.080],
  ["M9", 65.080, 131.080],
  ["M9", 65.080, 91.080],
  ["M9", 65.080, 51.080],
  ["M9", 65.080, 11.080],
  ["M9", 85.080, 131.080],
  ["M9", 85.080, 91.080],
  ["M9", 85.080, 51.080],
  ["M9", 85.080, 11.080],
  ["M9", 105.080, 131.080],
  ["M9", 105.080, 91.080],
  ["M9", 105.080, 51.080],
  ["M9", 105.080, 11.080],
  ["M9", 125.080, 131.080],
  ["M9", 125.080, 91.080],
  ["M9", 125.080, 51.080],
  ["M9", 125.080, 11.080],
  ["M9", 145.080, 131.080],
  ["M9", 145.080, 91.080],
  ["M9", 145.080, 51.080],
  ["M9", 145.080, 11.080],
  ["M9", 165.080, 131.080],
  ["M9", 165.080, 91.080],
  ["M9", 165.080, 51.080],
  ["M9", 165.080, 11.080],
  ["M9", 185.080, 131.080],
  ["M9", 185.080, 91.080],
  ["M9", 185.080, 51.080],
  ["M9", 185.080, 11.080],
  ["M9", 205.080, 131.080],
  ["M9", 205.080, 91.080],
  ["M9", 205.080, 51.080],
  ["M9", 205.080, 11.080],
  ["M9", 225.080, 131.080],
  ["M9", 225.080, 91.080],
  ["M9", 225.080, 51.080],
  ["M9", 225.080, 11.080],
  ["M9", 245.080, 131.080],
  ["M9", 245.080, 91.080],
  ["M9", 245.080, 51.080],
  ["M9", 245.080, 11.080],
  ["M9", 265.080, 131.080],
  ["M9", 265.080, 91.080],
  ["M9", 265.080, 51.080],
  ["M9", 265.080, 11.080],
  ["M9", 285.080, 131.080],
  ["M9", 285.080, 91.080],
  ["M9", 285.080, 51.080],
  ["M9", 285.080, 11.080],
  ["M9", 305.080, 131.080],
  ["M9", 305.080, 91.080],
  ["M9", 305.080, 51.080],
  ["M9", 305.080, 11.080],
  ["M9", 325.080, 131.080],
  ["M9", 325.080, 91.080],
  ["M9", 325.080, 51.080],
  ["M9", 325.080, 11.080],
  ["M9", 345.080, 131.080],
  ["M9", 345.080, 91.080],
  ["M9", 345.080, 51.080],
  ["M9", 345.080, 11.080],
  ["M9", 365.080, 131.080],
  ["M9", 365.080, 91.080],
  ["M9", 365.080, 51.080],
  ["M9", 365.080, 11.080],
  ["M9", 385.080, 131.080],
  ["M9", 385.080, 91.080],
  ["M9", 385.080, 51.080],
  ["M9", 385.080, 11.080],
  ["M9", 405.080, 131.080],
  ["M9", 405.080, 91.080],
  ["M9", 405.080, 51.080],
  ["M9", 405.080, 11.080],
  ["M9", 425.080, 131.080],
  ["M9", 425.080, 91.080],
  ["M9", 425.080, 51.080],
  ["M9", 425.080, 11.080],
  ["M9", 445.080, 131.080],
  ["M9", 445.080, 91.080],
  ["M9", 445.080, 51.080],
  ["M9", 445.080, 11.080],
  ["M9", 465.080, 131.080],
  ["M9", 465.080, 91.080],
  ["M9", 465.080, 51.080],
  ["M9", 465.080, 11.080],
  ["M9", 485.080, 131.080],
  ["M9", 485.080, 91.080],
  ["M9", 485.080, 51.080],
  ["M9", 485.080, 11.080],
  ["M9", 505.080, 131.080],
  ["M9", 505.080, 91.080],
  ["M9", 505.080, 51.080],
  ["M9", 505.080, 11.080],
  ["M9", 525.080, 131.080],
  ["M9", 525.080, 91.080],
  ["M9", 525.080, 51.080],
  ["M9", 525.080, 11.080],
  ["M9", 545.080, 131.080],
  ["M9", 545.080, 91.080],
  ["M9", 545.080, 51.080],
  ["M9", 545.080, 11.080],
  ["M9", 565.080, 131.080],
  ["M9", 565.080, 91.080],
  ["M9", 565.080, 51.080],
  ["M9", 565.080, 11.080],
  ["M9", 585.080, 131.080],
  ["M9", 585.080, 91.080],
  ["M9", 585.080, 51.080],
  ["M9", 585.080, 11.080],
  ["M9", 605.080, 131.080],
  ["M9", 605.080, 91.080],
  ["M9", 605.080, 51.080],
  ["M9", 605.080, 11.080],
  ["M9", 625.080, 131.080],
  ["M9", 625.080, 91.080],
  ["M9", 625.080, 51.080],
  ["M9", 625.080, 11.080],
  ["M9", 645.080, 131.080],
  ["M9", 645.080, 91.080],
  ["M9", 645.080, 51.080],
  ["M9", 645.080, 11.080],
  ["M9", 665.080, 131.080],
  ["M9", 665.080, 91.080],
  ["M9", 665.080, 51.080],
  ["M9", 665.080, 11.080],
  ["M9", 685.080, 131.080],
  ["M9", 685.080, 91.080],
  ["M9", 685.080, 51.080],
  ["M9", 685.080, 11.080],
  ["M9", 705.080, 131.080],
  ["M9", 705.080, 91.080],
  ["M9", 705.080, 51.080],
  ["M9", 705.080, 11.080],
  ["M9", 725.080, 131.080],
  ["M9", 725.080, 91.080],
  ["M9", 725.080, 51.080],
  ["M9", 725.080, 11.080],
  ["M9", 745.080, 131.080],
  ["M9", 745.080, 91.080],
  ["M9", 745.080, 51.080],
  ["M9", 745.080, 11.080],
  ["M9", 765.080, 131.080],
  ["M9", 765.080, 91.080],
  ["M9", 765.080, 51.080],
  ["M9", 765.080, 11.080],
  ["M9", 785.080, 131.080],
  ["M9", 785.080, 91.080],
  ["M9", 785.080, 51.080],
  ["M9", 785.080, 11.080],
  ["M9", 805.080, 131.080],
  ["M9", 805.080, 91.080],
  ["M9", 805.080, 51.080],
  ["M9", 805.080, 11.080],
  ["M9", 825.080, 131.080],
  ["M9", 825.080, 91.080],
  ["M9", 825.080, 51.080],
  ["M9", 825.080, 11.080],
  ["M9", 845.080, 131.080],
  ["M9", 845.080, 91.080],
  ["M9", 845.080, 51.080],
  ["M9", 845.080, 11.080],
  ["M9", 865.080, 131.080],
  ["M9", 865.080, 91.080],
  ["M9", 865.080, 51.080],
  ["M9", 865.080, 11.080],
  ["M9", 885.080, 131.080],
  ["M9", 885.080, 91.080],
  ["M9", 885.080, 51.080],
  ["M9", 885.080, 11.080],
  ["M9", 905.080, 131.080],
  ["M9", 905.080, 91.080],
  ["M9", 905.080, 51.080],
  ["M9", 905.080, 11.080],
]
sources.VSS = [
  ["M9", 3.080, 151.080],
  ["M9", 3.080, 111.080],
  ["M9", 3.080, 71.080],
  ["M9", 3.080, 31.080],
  ["M9", 23.080, 151.080],
  ["M9", 23.080, 111.080],
  ["M9", 23.080, 71.080],
  ["M9", 23.080, 31.080],
  ["M9", 43.080, 151.080],
  ["M9", 43.080, 111.080],
  ["M9", 43.080, 71.080],
  ["M9", 43.080, 31.080],
  ["M9", 63.080, 151.080],
  ["M9", 63.080, 111.080],
  ["M9", 63.080, 71.080],
  ["M9", 63.080, 31.080],
  ["M9", 83.080, 151.080],
  ["M9", 83.080, 111.080],
  ["M9", 83.080, 71.080],
  ["M9", 83.080, 31.080],
  ["M9", 103.080, 151.080],
  ["M9", 103.080, 111.080],
  ["M9", 103.080, 71.080],
  ["M9", 103.080, 31.080],
  ["M9", 123.080, 151.080],
  ["M9", 123.080, 111.080],
  ["M9", 123.080, 71.080],
  ["M9", 123.080, 31.080],
  ["M9", 143.080, 151.080],
  ["M9", 143.080, 111.080],
  ["M9", 143.080, 71.080],
  ["M9", 143.080, 31.080],
  ["M9", 163.080, 151.080],
  ["M9", 163.080, 111.080],
  ["M9", 163.080, 71.080],
  ["M9", 163.080, 31.080],
  ["M9", 183.080, 151.080],
  ["M9", 183.080, 111.080],
  ["M9", 183.080, 71.080],
  ["M9", 183.080, 31.080],
  ["M9", 203.080, 151.080],
  ["M9", 203.080, 111.080],
  ["M9", 203.080, 71.080],
  ["M9", 203.080, 31.080],
  ["M9", 223.080, 151.080],
  ["M9", 223.080, 111.080],
  ["M9", 223.080, 71.080],
  ["M9", 223.080, 31.080],
  ["M9", 243.080, 151.080],
  ["M9", 243.080, 111.080],
  ["M9", 243.080, 71.080],
  ["M9", 243.080, 31.080],
  ["M9", 263.080, 151.080],
  ["M9", 263.080, 111.080],
  ["M9", 263.080, 71.080],
  ["M9", 263.080, 31.080],
  ["M9", 283.080, 151.080],
  ["M9", 283.080, 111.080],
  ["M9", 283.080, 71.080],
  ["M9", 283.080, 31.080],
  ["M9", 303.080, 151.080],
  ["M9", 303.080, 111.080],
  ["M9", 303.080, 71.080],
  ["M9", 303.080, 31.080],
  ["M9", 323.080, 151.080],
  ["M9", 323.080, 111.080],
  ["M9", 323.080, 71.080],
  ["M9", 323.080, 31.080],
  ["M9", 343.080, 151.080],
  ["M9", 343.080, 111.080],
  ["M9", 343.080, 71.080],
  ["M9", 343.080, 31.080],
  ["M9", 363.080, 151.080],
  ["M9", 363.080, 111.080],
  ["M9", 363.080, 71.080],
  ["M9", 363.080, 31.080],
  ["M9", 383.080, 151.080],
  ["M9", 383.080, 111.080],
  ["M9", 383.080, 71.080],
  ["M9", 383.080, 31.080],
  ["M9", 403.080, 151.080],
  ["M9", 403.080, 111.080],
  ["M9", 403.080, 71.080],
  ["M9", 403.080, 31.080],
  ["M9", 423.080, 151.080],
  ["M9", 423.080, 111.080],
  ["M9", 423.080, 71.080],
  ["M9", 423.080, 31.080],
  ["M9", 443.080, 151.080],
  ["M9", 443.080, 111.080],
  ["M9", 443.080, 71.080],
  ["M9", 443.080, 31.080],
  ["M9", 463.080, 151.080],
  ["M9", 463.080, 111.080],
  ["M9", 463.080, 71.080],
  ["M9", 463.080, 31.080],
  ["M9", 483.080, 151.080],
  ["M9", 483.080, 111.080],
  ["M9", 483.080, 71.080],
  ["M9", 483.080, 31.080],
  ["M9", 503.080, 151.080],
  ["M9", 503.080, 111.080],
  ["M9", 503.080, 71.080],
  ["M9", 503.080, 31.080],
  ["M9", 523.080, 151.080],
  ["M9", 523.080, 111.080],
  ["M9", 523.080, 71.080],
  ["M9", 523.080, 31.080],
  ["M9", 543.080, 151.080],
  ["M9", 543.080, 111.080],
  ["M9", 543.080, 71.080],
  ["M9", 543.080, 31.080],
  ["M9", 563.080, 151.080],
  ["M9", 563.080, 111.080],
  ["M9", 563.080, 71.080],
  ["M9", 563.080, 31.080],
  ["M9", 583.080, 151.080],
  ["M9", 583.080, 111.080],
  ["M9", 583.080, 71.080],
  ["M9", 583.080, 31.080],
  ["M9", 603.080, 151.080],
  ["M9", 603.080, 111.080],
  ["M9", 603.080, 71.080],
  ["M9", 603.080, 31.080],
  ["M9", 623.080, 151.080],
  ["M9", 623.080, 111.080],
  ["M9", 623.080, 71.080],
  ["M9", 623.080, 31.080],
  ["M9", 643.080, 151.080],
  ["M9", 643.080, 111.080],
  ["M9", 643.080, 71.080],
  ["M9", 643.080, 31.080],
  ["M9", 663.080, 151.080],
  ["M9", 663.080, 111.080],
  ["M9", 663.080, 71.080],
  ["M9", 663.080, 31.080],
  ["M9", 683.080, 151.080],
  ["M9", 683.080, 111.080],
  ["M9", 683.080, 71.080],
  ["M9", 683.080, 31.080],
  ["M9", 703.080, 151.080],
  ["M9", 703.080, 111.080],
  ["M9", 703.080, 71.080],
  ["M9", 703.080, 31.080],
  ["M9", 723.080, 151.080],
  ["M9", 723.080, 111.080],
  ["M9", 723.080, 71.080],
  ["M9", 723.080, 31.080],
  ["M9", 743.080, 151.080],
  ["M9", 743.080, 111.080],
  ["M9", 743.080, 71.080],
  ["M9", 743.080, 31.080],
  ["M9", 763.080, 151.080],
  ["M9", 763.080, 111.080],
  ["M9", 763.080, 71.080],
  ["M9", 763.080, 31.080],
  ["M9", 783.080, 151.080],
  ["M9", 783.080, 111.080],
  ["M9", 783.080, 71.080],
  ["M9", 783.080, 31.080],
  ["M9", 803.080, 151.080],
  ["M9", 803.080, 111.080],
  ["M9", 803.080, 71.080],
  ["M9", 803.080, 31.080],
  ["M9", 823.080, 151.080],
  ["M9", 823.080, 111.080],
  ["M9", 823.080, 71.080],
  ["M9", 823.080, 31.080],
  ["M9", 843.080, 151.080],
  ["M9", 843.080, 111.080],
  ["M9", 843.080, 71.080],
  ["M9", 843.080, 31.080],
  ["M9", 863.080, 151.080],
  ["M9", 863.080, 111.080],
  ["M9", 863.080, 71.080],
  ["M9", 863.080, 31.080],
  ["M9", 883.080, 151.080],
  ["M9", 883.080, 111.080],
  ["M9", 883.080, 71.080],
  ["M9", 883.080, 31.080],
  ["M9", 903.080, 151.080],
  ["M9", 903.080, 111.080],
  ["M9", 903.080, 71.080],
  ["M9", 903.080, 31.080],
]

[[mode]]
name = "func"
sdc = ["constraints/tbu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tbu_top.sdc"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "tbu_slice"
lef = "build/tbu_slice/abstract/tbu_slice.lef"
gds = "build/tbu_slice/results/asap7/tbu_slice/base/6_final.gds"
lib = { slow = "build/tbu_slice/abstract/tbu_slice_slow.lib", typical = "build/tbu_slice/abstract/tbu_slice_typical.lib", fast = "build/tbu_slice/abstract/tbu_slice_fast.lib" }

# Scan data in functional mode keeps a quarter of the core period for the
# tester, and the clock, reset and test pins take no budget from outside.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Shift mode keeps the functional budgets in picoseconds against its 10 ns
# clocks, as the locked entries give them for func only.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the registers answer OKAY (00) or SLVERR (10) only, so bit 0 of each response is always 0 (interface, section 7)"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[1]", "s_axi_awaddr[0]", "s_axi_araddr[1]", "s_axi_araddr[0]",
         "s_axi_wstrb[3]", "s_axi_wstrb[2]",
         "s_axi_wdata[31]", "s_axi_wdata[30]", "s_axi_wdata[29]", "s_axi_wdata[28]",
         "s_axi_wdata[27]", "s_axi_wdata[26]", "s_axi_wdata[25]", "s_axi_wdata[24]",
         "s_axi_wdata[23]", "s_axi_wdata[22]", "s_axi_wdata[21]", "s_axi_wdata[20]",
         "s_axi_wdata[19]", "s_axi_wdata[18]", "s_axi_wdata[17]", "s_axi_wdata[16]",
         "s_axi_wdata[15]", "s_axi_wdata[11]", "s_axi_wdata[7]", "s_axi_wdata[3]"]
reason = "accesses are word aligned, so address bits 1 and 0 are ignored, and the writable fields (FORMAT and RESOLVE) lie in bytes 0 and 1 at bits 0-2, 4-6, 8-10 and 12-14 (interface, section 7)"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the top's chains stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-flop synchronizer"

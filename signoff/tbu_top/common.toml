# ============================================================================
# common.toml    Top sign-off settings of every build
# ============================================================================

# The chip feeds the block through flip-chip bumps (TOP_BUMP_* in
# flow/tbu_top/config.mk), each standing for the M9 straps of its net under
# its pad. Sign-off widens every point to a square as wide as its strap.
[power]
mode = "func"

[[mode]]
name = "func"
sdc = ["constraints/tbu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tbu_top.sdc"]

[[macro]]
name = "fakeram7_256x32"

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

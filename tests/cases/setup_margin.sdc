# ============================================================================
# setup_margin.sdc    Top constraints with no setup room on clk
# ============================================================================

source constraints/tbu_top.sdc

# 700 ps of setup uncertainty leaves no core-clock path room, so flat timing
# must fail setup while hold stays as it is.
set_clock_uncertainty -setup 700 [get_clocks clk]

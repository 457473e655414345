# ============================================================================
# slice_clock_late.sdc    Top constraints with slice 0's clock 100 ps late
# ============================================================================

source constraints/tbu_top.sdc

# The feed buffer of slice 0's clock pin is given 100 ps (an OpenSTA
# assigned delay), so every pair between slice 0 and its port registers is
# far more than 30 ps apart.
set_assigned_delay -cell -from [get_pins clk_slice_feed_0/A] -to [get_pins clk_slice_feed_0/Y] 100

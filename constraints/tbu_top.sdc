# ============================================================================
# tbu_top.sdc    Top-level constraints, modes func and shift
# ============================================================================

# Times in ps and loads in fF, the units of the ASAP7 libraries. Sign-off
# names the mode. The flow reads this file with no mode, so scan_en and
# test_mode stay free and the shift paths get hold repair as well.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

proc ports_by_direction {direction patterns} {
  set found {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq $direction} {
      lappend found $port
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# aclk is clk divided by two outside the block, edge aligned, so the two are
# related and every path between them is timed.
set core_period [expr {$mode eq "shift" ? 10000.0 : 909.0}]
set axi_period  [expr {$mode eq "shift" ? 10000.0 : 1818.0}]

create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name aclk -period $axi_period  [get_ports aclk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
  # Scan idle in functional mode
  set_case_analysis 0 [get_ports scan_en]
  # Reset synchronizers in use
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Every scan flop takes its scan input
  set_case_analysis 1 [get_ports scan_en]
  # Reset synchronizers bypassed
  set_case_analysis 1 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set_load 5  [all_outputs]
set_load 10 [ports_by_direction output resolve_*]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_clock [at_mean_arrival clk]
set axi_clock  [at_mean_arrival aclk]

proc port_budget {clock max patterns} {
  set inputs  [ports_by_direction input  $patterns]
  set outputs [ports_by_direction output $patterns]
  if {[llength $inputs]} {
    set_input_delay  -max $max {*}$clock $inputs
    set_input_delay  -min 0    {*}$clock $inputs
  }
  if {[llength $outputs]} {
    set_output_delay -max $max {*}$clock $outputs
    set_output_delay -min 0    {*}$clock $outputs
  }
}

# Core ports, north edge
port_budget $core_clock 360 {frag* subpass*}

# Resolve stream and tile scheduler, south edge
port_budget $core_clock 500 {resolve_*}
port_budget $core_clock 410 {tile_*}

# AXI4-Lite, west edge
port_budget $axi_clock  900 {s_axi_*}

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------

# No budget comes from outside. The scan data leaves a quarter of the period
# to the tester, which is ample at the 10 ns shift clock, and scan_en
# settles before any clock runs.
set core_scan_ports {}
for {set bit 0} {$bit < 19} {incr bit} {
  lappend core_scan_ports "scan_in\[$bit\]" "scan_out\[$bit\]"
}
port_budget $core_clock [expr {0.25 * $core_period}] $core_scan_ports
port_budget $axi_clock  [expr {0.25 * $axi_period}]  {scan_in[19] scan_out[19]}
port_budget $core_clock 0 {scan_en}

# test_mode selects the reset of every synchronizer. It is timed from aclk,
# whose edges are clk edges as well, so that no path from it starts at a clk
# edge half an aclk period before an AXI4-Lite capture.
port_budget $axi_clock  0 {test_mode}

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Each reset is timed from its pin, with nothing spent outside the block.
# The resets take the plain clock and not the registers' mean arrival,
# because their bound below ignores clock latency, and a reference pin
# would add the whole tree's latency to the pin's arrival.
port_budget [list -clock clk]  0 {rst_n}
port_budget [list -clock aclk] 0 {aresetn}

# rst_n asserts asynchronously into the core and port synchronizers, whose
# outputs gate the core readies and valids at once. The assertion must reach
# those gates within one core period, wherever the clock tree puts their
# registers.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# Release is retimed by the synchronizers, so rst_n has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]

# aresetn does the same for the AXI4-Lite side within one aclk period.
set_max_delay $axi_period -ignore_clock_latency -from [get_ports aresetn]
# Release is retimed by u_axi_reset_sync, so aresetn has no hold relation to aclk.
set_false_path -hold -from [get_ports aresetn]

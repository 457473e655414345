# ============================================================================
# config.mk    OpenROAD-flow-scripts settings for tbu_slice
# ============================================================================
# Paths count from the project root, where flow/slice.mk runs the flow.

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export PLATFORM           = asap7
export DESIGN_NAME        = tbu_slice
export DESIGN_NICKNAME    = tbu_slice

export VERILOG_FILES      = rtl/common/tbu_pkg.sv \
                            $(filter-out rtl/common/tbu_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
                            $(sort $(wildcard rtl/slice/*.sv))
export SDC_FILE           = constraints/tbu_slice.sdc
export ABC_CLOCK_PERIOD_IN_PS = 909

export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# ----------------------------------------------------------------------------
# Corners and cells
# ----------------------------------------------------------------------------
export ASAP7_USE_VT       = RVT LVT
export CORNER             = WC
export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The stock adder map and ABC run stay. An empty ADDER_MAP_FILE, with or
# without SYNTH_ARGS = -noabc, left the placed register paths 4 to 51 ps
# worse and the netlist 6 to 9% larger.
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline follows from the scan netlist in PRE_FLOORPLAN_TCL, so no
# CORE_UTILIZATION or DIE_AREA is set here.
export SLICE_UTILIZATION  = 52
export SLICE_MAX_ASPECT   = 1.5
export SLICE_PAIR_CHANNEL = 9.5
export SLICE_DIE_MARGIN   = 1.08

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

export MACRO_ROWS_HALO_X  = 1.08
export MACRO_ROWS_HALO_Y  = 1.08
export MACRO_PLACE_HALO   = 1.08 1.08

export PRE_FLOORPLAN_TCL   = flow/tbu_slice/outline.tcl
export POST_FLOORPLAN_TCL  = flow/tbu_slice/floorplan.tcl
export MACRO_PLACEMENT_TCL = flow/tbu_slice/macros.tcl
export TAPCELL_TCL         = flow/tbu_slice/taps.tcl
export PDN_TCL             = flow/tbu_slice/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY          = 0.62
export PRE_GLOBAL_PLACE_TCL   = flow/tbu_slice/bank_regions.tcl
export POST_GLOBAL_PLACE_TCL  = flow/tbu_slice/global_place.tcl

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Flops are swapped in PRE_FLOORPLAN_TCL and stitched in POST_GLOBAL_PLACE_TCL.
export SCAN_CHAINS        = clk 0 1
export SCAN_EXCLUDE       =
export SCAN_BUFFER        = BUFx2_ASAP7_75t_R A Y

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The flow's repair after the tree is skipped. clock_repair.tcl reads the
# constraints again with propagated clocks and repairs setup, then hold.
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 10
export SLICE_SDC              = constraints/tbu_slice.sdc
export PRE_CTS_TCL            = flow/tbu_slice/clock_prepare.tcl
export POST_CTS_TCL           = flow/tbu_slice/clock_repair.tcl

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# The merge loop nets are held again through the repair at global route.
export PRE_GLOBAL_ROUTE_TCL   = flow/tbu_slice/route_hold.tcl
export POST_GLOBAL_ROUTE_TCL  = flow/tbu_slice/route_release.tcl

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
export PRE_DETAIL_ROUTE_TCL   = flow/tbu_slice/route_prepare.tcl

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------
export POST_FINAL_REPORT_TCL  = flow/tbu_slice/final_report.tcl

# ============================================================================
# config.mk    ORFS settings of the tbu_top level
# ============================================================================

export DESIGN_NAME     = tbu_top
export DESIGN_NICKNAME = tbu_top
export PLATFORM        = asap7

export TOP_FLOW_DIR = flow/tbu_top
TOP_SLICE_ABSTRACT  = build/tbu_slice/abstract
TOP_SLICE_GDS       = build/tbu_slice/results/asap7/tbu_slice/base/6_final.gds

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The slice is hardened on its own and enters as the Liberty cell and LEF of
# its placed abstract, so its RTL is not read here.
export VERILOG_FILES   = rtl/common/tbu_pkg.sv \
                         rtl/common/tbu_reset_sync.sv \
                         $(sort $(wildcard rtl/top/*.sv))
export SDC_FILE        = constraints/tbu_top.sdc
export ADDITIONAL_LEFS = $(TOP_SLICE_ABSTRACT)/tbu_slice.lef
export ADDITIONAL_LIBS = $(TOP_SLICE_ABSTRACT)/tbu_slice_slow.lib

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

export ASAP7_USE_VT          = RVT LVT SLVT
export CORNER                = WC
export CORNERS               = slow fast
export SLOW_LIB_FILES        = $(WC_NLDM_LIB_FILES) $(TOP_SLICE_ABSTRACT)/tbu_slice_slow.lib
export FAST_LIB_FILES        = $(BC_NLDM_LIB_FILES) $(TOP_SLICE_ABSTRACT)/tbu_slice_fast.lib
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/layer_rc.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS  = 909

# The stock adder map builds the 32-bit status counters as half-adder
# ripples of 1.4 ns at the slow corner. Yosys's own carry-lookahead map
# meets the period.
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The die follows from the slice outline and these bands in PRE_FLOORPLAN_TCL.
export TOP_CORE_MARGIN_UM    = 1.08
export TOP_EDGE_UM           = 4.32
export TOP_CHANNEL_UM        = 6.0
export TOP_SOUTH_BAND_UM     = 24
export TOP_NORTH_BAND_UM     = 32
export MACRO_ROWS_HALO_X     = 1.08
export MACRO_ROWS_HALO_Y     = 1.08

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

export PRE_FLOORPLAN_TCL     = $(TOP_FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL    = $(TOP_FLOW_DIR)/slices.tcl
export POST_TAPCELL_TCL      = $(TOP_FLOW_DIR)/synchronizers.tcl

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

export PDN_TCL                 = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL            = $(TOP_FLOW_DIR)/stacks.tcl
export TOP_M8_WIDTH_UM         = 1.6
export TOP_M8_PITCH_UM         = 10.8
export TOP_M9_WIDTH_UM         = 1.6
export TOP_M9_PITCH_UM         = 20.0
export TOP_STACKS_PER_CROSSING = 2
export TOP_FEED_PITCH_UM       = 40

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.55
export PRE_IO_PLACEMENT_TCL   = $(TOP_FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW_DIR)/scan.tcl
export POST_RESIZE_TCL        = $(TOP_FLOW_DIR)/repair.tcl

# Over the slice row only M7 and a third of M6 are free, and the nets that
# span the row fill the placer's congestion estimate there, which no cell
# move can relieve. Its routability loop then never settles, so congestion
# is left to global routing.
export GPL_ROUTABILITY_DRIVEN = 0

export SCAN_CHAINS            = clk 16 17 18 aclk 19
export SCAN_BUFFER            = BUFx2_ASAP7_75t_R A Y

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The slice clock pins and the band registers get their own roots and
# trees. Delay stages then put the band registers one slice insertion delay
# (from the slice's views) after each slice clock pin, and the aclk
# registers level with the band registers.
export PRE_CTS_TCL                = $(TOP_FLOW_DIR)/clock_roots.tcl
export POST_CTS_TCL               = $(TOP_FLOW_DIR)/post_cts.tcl
export TOP_INSERTION_DIR          = $(TOP_SLICE_ABSTRACT)
export TOP_SDC                    = constraints/tbu_top.sdc
export TOP_CLOCK_ROOT_CELL        = BUFx12f_ASAP7_75t_R

# The delay stages are HB4 delay cells for the bulk and BUFx2 for the last
# steps. They are SLVT, whose delay changes least from SS to FF (1.9 times
# against 2.1 in RVT), because the trees they are matched to are partly
# wire delay. DONT_USE_CELLS bars every *xp* cell, HB4xp67 among them, to
# keep repair off them, so the chains name it directly.
export TOP_CLOCK_DELAY_CELLS      = HB4xp67_ASAP7_75t_SL BUFx2_ASAP7_75t_SL
export TOP_CLOCK_DELAY_STAGES_MAX = 40

# The slice Liberty's clock tree path comes from its own view and must not
# steer the top's tree, so macro insertion delay is off.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
                  -clk_nets {clk_slices clk_band aclk}

# Timing is repaired in POST_CTS_TCL, once the band delay is in and the port
# budgets follow the built tree.
export SKIP_CTS_REPAIR_TIMING     = 1
export HOLD_SLACK_MARGIN          = 10
export SETUP_SLACK_MARGIN         = 0

# Repair after the tree and at global route works on the worst tenth of the
# failing endpoints. On the stand-in views it ran for over 30 minutes at 100%
# with no gain in the worst slack after the first few hundred moves.
export TNS_END_PERCENT            = 10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export POST_GLOBAL_ROUTE_TCL        = $(TOP_FLOW_DIR)/post_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/pre_final_report.tcl
export ADDITIONAL_GDS       = $(TOP_SLICE_GDS)

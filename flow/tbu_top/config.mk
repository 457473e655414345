# ============================================================================
# config.mk    ORFS settings of the tbu_top level
# ============================================================================

export DESIGN_NAME     = tbu_top
export DESIGN_NICKNAME = tbu_top
export PLATFORM        = asap7

TOP_FLOW_DIR       = flow/tbu_top
TOP_SLICE_ABSTRACT = build/tbu_slice/abstract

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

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

# M8 and M9 carry nothing else, so their straps take the widest allowed
# width (2 um). With M9 at a 10 um pitch the routed T19 read 2.79% on VDD
# against the top's 2% share. The same database regridded with M9 at 5 um,
# the M8 phase of pdn.tcl and the bumps below read 1.83% on VDD and 1.88%
# on VSS in the IR check alone.
export TOP_M8_WIDTH_UM         = 2.0
export TOP_M8_PITCH_UM         = 5.4
export TOP_M9_WIDTH_UM         = 2.0
export TOP_M9_PITCH_UM         = 5.0
export TOP_STACKS_PER_CROSSING = 4

# Flip-chip bumps of the chip, a 40 um array of 16 um pads with VDD and VSS
# alternating. The origin is the centre of the south-west pad, set so that
# every pad covers three whole M9 straps of each net.
export TOP_BUMP_PITCH_UM       = 40
export TOP_BUMP_PAD_UM         = 16
export TOP_BUMP_ORIGIN_UM      = 9.28 21.08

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

# A balanced trunk of BUFx12f along the south side of the slice row ends
# in one tap under each slice clock pin. Each tap also drives the roots of
# its column's band registers north and south of the row, whose trees the
# tree builder builds. Delay
# stages in front of each column root then put the band registers one slice
# insertion delay (from the slice's views) after the slice clock pin, and
# the aclk registers level with the band registers.
export PRE_CTS_TCL                 = $(TOP_FLOW_DIR)/clock_roots.tcl
export POST_CTS_TCL                = $(TOP_FLOW_DIR)/post_cts.tcl
export TOP_INSERTION_DIR           = $(TOP_SLICE_ABSTRACT)
export TOP_SDC                     = constraints/tbu_top.sdc
export TOP_CLOCK_ROOT_CELL         = BUFx12f_ASAP7_75t_R
export TOP_CLOCK_TAP_OFFSET_UM     = 3.0
export TOP_CLOCK_TRUNK_SEGMENT_UM  = 120

# The stages are SLVT BUFx2, whose delay changes 1.9 times from SS to FF,
# nearest of the allowed buffers to the slice's own 1.67 times. The
# platform's HB delay cells are on its do-not-use list. A stage adds about
# 10 ps at SS, and the aclk tree, with 88 sinks, needs over 400 ps to
# reach the band registers.
export TOP_CLOCK_DELAY_CELL        = BUFx2_ASAP7_75t_SL
export TOP_CLOCK_DELAY_STAGES_MAX  = 64

# The flow clears the routing layer variables after the floorplan, so the
# ranges travel under names of their own. Clock nets start at M5, so that
# their only horizontal layer is M6. In run T24 CUGR put the eastern trunk
# spans on M4 and the western ones on M6 and M7, and the eastern groups
# came about 55 ps later.
export TOP_SIGNAL_LAYERS           = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export TOP_CLOCK_LAYERS            = M5-$(MAX_ROUTING_LAYER)

# FastRoute never routes over the slices on M7: every net that crosses the
# row, the clock feeds of the north band among them, went round through a
# channel (M7 demand 96 of 1,055,953 in run T19). CUGR takes M7 over the
# slices, so the tree stage measures its drift on CUGR's routes, and the
# routing stage routes with it too.
export TOP_GLOBAL_ROUTE_ARGS       = -use_cugr -verbose

# The slice Liberty's clock tree path comes from its own view and must not
# steer the top's tree, so macro insertion delay is off. PRE_CTS_TCL adds
# -clk_nets with the column nets that it made and aclk, so the trunk is left
# as built.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay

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

export PRE_GLOBAL_ROUTE_TCL         = $(TOP_FLOW_DIR)/pre_global_route.tcl
export GLOBAL_ROUTE_ARGS            = $(TOP_GLOBAL_ROUTE_ARGS)

# Repair judges slew and load on estimated wires. On the extracted wires of
# run T15, 60 pins at the slow corner were over the 320 ps slew limit, by up
# to 24% (a configuration station's input, 398 ps), so every repair keeps a
# fifth of each limit in hand.
export SLEW_MARGIN                  = 20
export CAP_MARGIN                   = 20

export POST_GLOBAL_ROUTE_TCL        = $(TOP_FLOW_DIR)/post_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/pre_final_report.tcl
export ADDITIONAL_GDS       = $(TOP_SLICE_GDS)

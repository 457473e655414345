# ============================================================================
# top_eco.mk    Top timing ECO on the routed database
# ============================================================================
# Included by the root Makefile after top.mk.

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

TOP_ECO_VARIANT = eco
# The stage starts from the finished top and its extracted parasitics.
TOP_ECO_START   = $(TOP_RESULTS)/6_final.odb
TOP_ECO_SPEF    = $(TOP_RESULTS)/6_final.spef
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/tbu_top/$(TOP_ECO_VARIANT)
TOP_ECO_FINAL   = $(TOP_ECO_RESULTS)/6_final

# The stage's result is the top that is signed off, handed off and taken
# through the late change.
TOP_SIGNOFF_RESULTS = $(TOP_ECO_RESULTS)

# The repair aims 5% past each electrical limit and 5 ps past hold. That
# covers the gap between the stage's session of all corners and sign-off's
# one corner a session, whose port budgets count from a register chosen per
# corner (up to 1.8 ps of hold on T19). Setup aims 12 ps past, because the
# reroute of the changed nets took 7.4 ps from a path that the repair had
# left at +5.7 ps (T26GU, u_slice7/wr_ready into the port 3 fragment buffer,
# -1.7 ps at sign-off).
TOP_ECO_SETTINGS = TOP_ECO_DB=$(TOP_ECO_START) \
                   TOP_ECO_SPEF=$(TOP_ECO_SPEF) \
                   TOP_ECO_SLEW_MARGIN=5 \
                   TOP_ECO_CAP_MARGIN=5 \
                   TOP_ECO_SETUP_MARGIN=12 \
                   TOP_ECO_HOLD_MARGIN=5 \
                   TOP_ECO_CLOCK_SLEW_LIMIT=60 \
                   TOP_ECO_TNS_END_PERCENT=100 \
                   TOP_ECO_WIRE_BUFFER=BUFx12f_ASAP7_75t_R \
                   TOP_ECO_ROUTE_RESTARTS=10

# The clock slew limit is sign-off's, in ps at the typical corner; the
# stage moves a clock pin that is within the slew margin of it.
# Sign-off times slow, typical and fast, and the flow loads slow and fast
# only, so the stage adds the typical corner. The same routed top takes the
# frozen slice and the slice with the late change, whose views differ at a
# few pins (wr_ready 12 ps later at SS). The stage therefore times and
# repairs each corner with both slices' views, so that one routed top
# serves both builds.
# Most of the stage is detailed routing, which runs on the routing stage's
# thread count.
TOP_ECO_ORFS = $(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) DONT_USE_CELLS='$(TOP_DONT_USE)' \
               NUM_CORES=$(TOP_ROUTE_THREADS)
TOP_ECO_CORNERS = CORNERS='slow typical fast slow_unorm typical_unorm fast_unorm' \
                  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(TOP_SLICE_ABSTRACT)/tbu_slice_typical.lib' \
                  SLOW_UNORM_LIB_FILES='$$(WC_NLDM_LIB_FILES) $(UNORM_ABSTRACT)/tbu_slice_slow.lib' \
                  TYPICAL_UNORM_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(UNORM_ABSTRACT)/tbu_slice_typical.lib' \
                  FAST_UNORM_LIB_FILES='$$(BC_NLDM_LIB_FILES) $(UNORM_ABSTRACT)/tbu_slice_fast.lib'

TOP_ECO_INPUTS = $(TOP_SETTINGS) \
                 flow/top_eco.mk \
                 $(TOP_ECO_START) \
                 $(TOP_ECO_SPEF) \
                 $(TOP_ABSTRACT_VIEWS) \
                 $(UNORM_ABSTRACT_VIEWS) \
                 constraints/tbu_top.sdc \
                 flow/tbu_top/timing_eco.tcl \
                 flow/tbu_top/eco_reports.tcl

TOP_ECO_ROUTE_INPUTS = $(TOP_SETTINGS) \
                       flow/top_eco.mk \
                       $(TOP_ECO_RESULTS)/5_4_eco_repair.odb \
                       $(TOP_ECO_RESULTS)/5_4_eco_nets.txt \
                       flow/tbu_top/eco_route.tcl \
                       flow/tbu_top/eco_reports.tcl \
                       flow/tbu_top/route_layers.tcl

.PHONY: top-eco

# ----------------------------------------------------------------------------
# Repair and route
# ----------------------------------------------------------------------------

$(TOP_STAMPS)/eco.sha256: $(TOP_ECO_START) FORCE
	$(call top_stamp,$(TOP_ECO_INPUTS))

# The repair and the routing of the changed nets run in sessions of their
# own, each with its database.
$(TOP_ECO_RESULTS)/5_4_eco_repair.odb $(TOP_ECO_RESULTS)/5_4_eco_nets.txt &: $(TOP_STAMPS)/eco.sha256
	rm -f $(TOP_ECO_RESULTS)/5_* $(TOP_ECO_RESULTS)/6_*
	@mkdir -p $(TOP_ECO_RESULTS) $(TOP_WORK)/logs/asap7/tbu_top/$(TOP_ECO_VARIANT) $(TOP_WORK)/reports/asap7/tbu_top/$(TOP_ECO_VARIANT)
	$(TOP_ECO_ORFS) $(TOP_ECO_CORNERS) $(TOP_ECO_SETTINGS) \
	  run RUN_SCRIPT=flow/tbu_top/timing_eco.tcl RUN_LOG_NAME_STEM=5_4_eco_repair

$(TOP_STAMPS)/eco_route.sha256: $(TOP_ECO_RESULTS)/5_4_eco_repair.odb FORCE
	$(call top_stamp,$(TOP_ECO_ROUTE_INPUTS))

$(TOP_ECO_RESULTS)/5_route.odb: $(TOP_STAMPS)/eco_route.sha256
	rm -f $@ $(TOP_ECO_RESULTS)/6_*
	$(TOP_ECO_ORFS) $(TOP_ECO_CORNERS) $(TOP_ECO_SETTINGS) \
	  run RUN_SCRIPT=flow/tbu_top/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

# The flow's own final stage writes 6_final.odb, .v, .def and .spef of the
# variant and merges the slice GDS into its GDS.
$(TOP_ECO_FINAL).gds: $(TOP_ECO_RESULTS)/5_route.odb $(TOP_SLICE_GDS)
	$(TOP_ECO_ORFS) do-finish do-gds

top-eco: $(TOP_ECO_FINAL).gds

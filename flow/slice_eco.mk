# ============================================================================
# slice_eco.mk    Slice timing ECO on the routed database
# ============================================================================
# Included by the root Makefile after slice.mk.

# ----------------------------------------------------------------------------
# Timing ECO
# ----------------------------------------------------------------------------
# The ECO starts from the detailed route's own result, 5_3_fillcell.odb, and
# its result replaces 5_route.odb, which the final stage reads. Running it
# again therefore never repairs an already repaired database.
SLICE_ECO_INPUTS = $(SLICE_SETTINGS) \
                   flow/slice_eco.mk \
                   $(SLICE_RESULTS)/5_3_fillcell.odb \
                   $(SLICE_RESULTS)/5_route.sdc \
                   constraints/tbu_slice.sdc \
                   flow/tbu_slice/timing_eco.tcl \
                   flow/tbu_slice/timing_eco_apply.tcl \
                   flow/tbu_slice/slice_timing.tcl \
                   flow/tbu_slice/reserved_tracks.tcl \
                   flow/tbu_slice/check_merge_loop.tcl

.PHONY: slice-eco

$(SLICE_STAMPS)/eco.sha256: $(SLICE_RESULTS)/5_route.odb FORCE
	$(call slice_stamp,$(SLICE_ECO_INPUTS))

$(SLICE_RESULTS)/5_4_eco.odb: $(SLICE_STAMPS)/eco.sha256
	rm -f $@ $(SLICE_RESULTS)/5_4_eco_swaps.txt
	$(SLICE_ORFS) run RUN_SCRIPT=flow/tbu_slice/timing_eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(SLICE_ORFS) run RUN_SCRIPT=flow/tbu_slice/timing_eco_apply.tcl RUN_LOG_NAME_STEM=5_4_eco_apply
	RESERVED_TRACKS_DB=$@ openroad -no_init -threads 1 -exit flow/tbu_slice/reserved_tracks.tcl
	MERGE_LOOP_DB=$@ openroad -no_init -threads 1 -exit flow/tbu_slice/check_merge_loop.tcl
	cp $@ $(SLICE_RESULTS)/5_route.odb

slice-eco: $(SLICE_RESULTS)/5_4_eco.odb

# The final stage starts from the repaired database.
$(SLICE_STAMPS)/final.sha256: $(SLICE_RESULTS)/5_4_eco.odb

# ============================================================================
# top_unorm.mk    Top with the rounding ECO slice
# ============================================================================
# Included by the root Makefile after slice_unorm_eco.mk and top_eco.mk.

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# The late change keeps the slice's outline, pins and grid, so the top's
# routed database stands as it is. Only the slice's views, its GDS and the
# flat netlist change. TOP_UNORM_START names the top build that the change
# goes into.
TOP_UNORM_START    ?= $(TOP_SIGNOFF_RESULTS)
TOP_UNORM_VARIANT   = unorm
TOP_UNORM_RESULTS   = $(TOP_WORK)/results/asap7/tbu_top/$(TOP_UNORM_VARIANT)
UNORM_ABSTRACT      = $(UNORM_ECO_WORK)/abstract

UNORM_ABSTRACT_VIEWS   = $(UNORM_ABSTRACT)/tbu_slice.lef \
                         $(UNORM_ABSTRACT)/tbu_slice_slow.lib \
                         $(UNORM_ABSTRACT)/tbu_slice_typical.lib \
                         $(UNORM_ABSTRACT)/tbu_slice_fast.lib
UNORM_ABSTRACT_OUTPUTS = $(UNORM_ABSTRACT_VIEWS) \
                         $(UNORM_ABSTRACT)/tbu_slice.v \
                         $(UNORM_ABSTRACT)/insertion_slow.txt \
                         $(UNORM_ABSTRACT)/insertion_typical.txt \
                         $(UNORM_ABSTRACT)/insertion_fast.txt

.PHONY: slice-unorm-abstract top-unorm

# ----------------------------------------------------------------------------
# Views of the changed slice
# ----------------------------------------------------------------------------

# One openroad session for each corner, as for the frozen slice. The ECO's
# 6_final.sdc is the project's own, which propagates the clock only once
# the tree is built. Read without that flag, the views had no insertion
# delay (0.0 ps at SS).
$(UNORM_ABSTRACT_OUTPUTS) &: $(UNORM_ECO_RESULTS)/6_final.gds flow/top_unorm.mk flow/tbu_top/slice_abstract.tcl flow/tbu_slice/slice_timing.tcl
	@mkdir -p $(UNORM_ABSTRACT)
	{ echo 'set ::clock_tree_built 1'; cat $(UNORM_ECO_RESULTS)/6_final.sdc; } > $(UNORM_ABSTRACT)/slice_routed.sdc
	for corner in slow typical fast; do \
	  FLOW_HOME=$(FLOW_HOME) ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(UNORM_ABSTRACT) \
	  ABSTRACT_DB=$(UNORM_ECO_RESULTS)/6_final.odb ABSTRACT_SDC=$(UNORM_ABSTRACT)/slice_routed.sdc \
	  ABSTRACT_SPEF=$(UNORM_ECO_RESULTS)/6_final.spef \
	  openroad -no_init -threads $(VIEWS_THREADS) -exit flow/tbu_top/slice_abstract.tcl \
	    > $(UNORM_ABSTRACT)/$$corner.log 2>&1 || { tail -20 $(UNORM_ABSTRACT)/$$corner.log; exit 1; }; \
	done

slice-unorm-abstract: $(UNORM_ABSTRACT_OUTPUTS)

# The top's timing ECO repairs against these views too.
$(TOP_STAMPS)/eco.sha256: $(UNORM_ABSTRACT_OUTPUTS)

# ----------------------------------------------------------------------------
# Top database and GDS
# ----------------------------------------------------------------------------

# The slice's pins and outline are the frozen ones, so the changed slice
# LEF must match the frozen one pin for pin before the top takes it.
$(TOP_UNORM_RESULTS)/6_final.gds: $(TOP_UNORM_START)/6_final.gds $(UNORM_ABSTRACT_OUTPUTS) $(UNORM_ECO_RESULTS)/6_final.gds
	grep -E '^ *(PIN|RECT|LAYER|SIZE|ORIGIN) ' $(TOP_ABSTRACT)/tbu_slice.lef > $(UNORM_ABSTRACT)/frozen_pins.txt
	grep -E '^ *(PIN|RECT|LAYER|SIZE|ORIGIN) ' $(UNORM_ABSTRACT)/tbu_slice.lef > $(UNORM_ABSTRACT)/changed_pins.txt
	cmp $(UNORM_ABSTRACT)/frozen_pins.txt $(UNORM_ABSTRACT)/changed_pins.txt
	@mkdir -p $(TOP_UNORM_RESULTS) $(TOP_WORK)/logs/asap7/tbu_top/$(TOP_UNORM_VARIANT) $(TOP_WORK)/reports/asap7/tbu_top/$(TOP_UNORM_VARIANT)
	rm -f $(TOP_UNORM_RESULTS)/6_*
	for suffix in odb def sdc spef v; do \
	  cp $(TOP_UNORM_START)/6_final.$$suffix $(TOP_UNORM_RESULTS)/6_final.$$suffix; \
	done
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=flow/tbu_top/config.mk WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(TOP_UNORM_VARIANT) \
	  TOP_SLICE_ABSTRACT=$(UNORM_ABSTRACT) TOP_SLICE_GDS=$(UNORM_ECO_RESULTS)/6_final.gds \
	  NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS='$(TOP_DONT_USE)' do-gds

top-unorm: $(TOP_UNORM_RESULTS)/6_final.gds

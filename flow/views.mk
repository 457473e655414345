# ============================================================================
# views.mk    Slice views for the top: LEF, Liberty, netlist
# ============================================================================
# The views come from the routed slice with its extracted parasitics. CI
# does not route the slice, so it sets SLICE_VIEWS_FROM = placed and gets
# views of the placed database with estimated parasitics and ideal clocks.

SLICE_VIEWS_FROM ?= final

TOP_ABSTRACT     = build/tbu_slice/abstract
VIEWS_RESULTS    = build/tbu_slice/results/asap7/tbu_slice/base
VIEWS_STAMPS     = build/tbu_slice/stamps
VIEWS_THREADS    = 4

ifeq ($(SLICE_VIEWS_FROM),final)
TOP_SLICE_DB     = $(VIEWS_RESULTS)/6_final.odb
TOP_SLICE_SDC    = $(VIEWS_RESULTS)/6_final.sdc
TOP_SLICE_SPEF   = $(VIEWS_RESULTS)/6_final.spef
TOP_SLICE_BUILT  = $(VIEWS_RESULTS)/6_final.gds
else ifeq ($(SLICE_VIEWS_FROM),placed)
TOP_SLICE_DB     = $(VIEWS_RESULTS)/3_place.odb
TOP_SLICE_SDC    = $(VIEWS_RESULTS)/3_place.sdc
TOP_SLICE_SPEF   =
TOP_SLICE_BUILT  = $(VIEWS_RESULTS)/3_place.odb
else
$(error SLICE_VIEWS_FROM is final or placed, not $(SLICE_VIEWS_FROM))
endif

TOP_ABSTRACT_VIEWS = $(TOP_ABSTRACT)/tbu_slice.lef \
                     $(TOP_ABSTRACT)/tbu_slice_slow.lib \
                     $(TOP_ABSTRACT)/tbu_slice_typical.lib \
                     $(TOP_ABSTRACT)/tbu_slice_fast.lib

TOP_ABSTRACT_OUTPUTS = $(TOP_ABSTRACT_VIEWS) \
                       $(TOP_ABSTRACT)/tbu_slice.v \
                       $(TOP_ABSTRACT)/insertion_slow.txt \
                       $(TOP_ABSTRACT)/insertion_typical.txt \
                       $(TOP_ABSTRACT)/insertion_fast.txt

TOP_ABSTRACT_INPUTS = flow/views.mk \
                      flow/tbu_top/slice_abstract.tcl \
                      flow/tbu_slice/slice_timing.tcl \
                      $(TOP_SLICE_DB) \
                      $(TOP_SLICE_SDC) \
                      $(TOP_SLICE_SPEF)

.PHONY: slice-abstract FORCE
FORCE:

# ----------------------------------------------------------------------------
# Slice abstract
# ----------------------------------------------------------------------------

$(VIEWS_STAMPS)/abstract.sha256: $(TOP_SLICE_BUILT) FORCE
	@mkdir -p $(VIEWS_STAMPS)
	@sha256sum $(TOP_ABSTRACT_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi

# One openroad session for each corner
$(TOP_ABSTRACT_OUTPUTS) &: $(VIEWS_STAMPS)/abstract.sha256
	@mkdir -p $(TOP_ABSTRACT)
	for corner in slow typical fast; do \
	  FLOW_HOME=$(FLOW_HOME) ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(TOP_ABSTRACT) \
	  ABSTRACT_DB=$(TOP_SLICE_DB) ABSTRACT_SDC=$(TOP_SLICE_SDC) ABSTRACT_SPEF=$(TOP_SLICE_SPEF) \
	  openroad -no_init -threads $(VIEWS_THREADS) -exit flow/tbu_top/slice_abstract.tcl \
	    > $(TOP_ABSTRACT)/$$corner.log 2>&1 || { tail -20 $(TOP_ABSTRACT)/$$corner.log; exit 1; }; \
	done

slice-abstract: $(TOP_ABSTRACT_OUTPUTS)

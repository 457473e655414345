# ============================================================================
# views.mk    Slice views for the top: LEF abstract and Liberty
# ============================================================================

TOP_ABSTRACT     = build/tbu_slice/abstract
TOP_SLICE_DB     = build/tbu_slice/results/asap7/tbu_slice/base/3_place.odb
VIEWS_STAMPS     = build/tbu_slice/stamps
VIEWS_THREADS    = 4

TOP_ABSTRACT_VIEWS = $(TOP_ABSTRACT)/tbu_slice.lef \
                     $(TOP_ABSTRACT)/tbu_slice_slow.lib \
                     $(TOP_ABSTRACT)/tbu_slice_typical.lib \
                     $(TOP_ABSTRACT)/tbu_slice_fast.lib

TOP_ABSTRACT_INPUTS = flow/views.mk \
                      flow/tbu_top/slice_abstract.tcl \
                      $(TOP_SLICE_DB) \
                      $(TOP_SLICE_DB:.odb=.sdc)

.PHONY: slice-abstract FORCE
FORCE:

# ----------------------------------------------------------------------------
# Slice abstract
# ----------------------------------------------------------------------------

$(VIEWS_STAMPS)/abstract.sha256: $(TOP_SLICE_DB) FORCE
	@mkdir -p $(VIEWS_STAMPS)
	@sha256sum $(TOP_ABSTRACT_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi

# One openroad session for each corner
$(TOP_ABSTRACT_VIEWS) &: $(VIEWS_STAMPS)/abstract.sha256
	@mkdir -p $(TOP_ABSTRACT)
	for corner in slow typical fast; do \
	  FLOW_HOME=$(FLOW_HOME) ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(TOP_ABSTRACT) \
	  ABSTRACT_DB=$(TOP_SLICE_DB) ABSTRACT_SDC=$(TOP_SLICE_DB:.odb=.sdc) \
	  openroad -no_init -threads $(VIEWS_THREADS) -exit flow/tbu_top/slice_abstract.tcl \
	    > $(TOP_ABSTRACT)/$$corner.log 2>&1 || { tail -20 $(TOP_ABSTRACT)/$$corner.log; exit 1; }; \
	done

slice-abstract: $(TOP_ABSTRACT_VIEWS)

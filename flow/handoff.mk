# ============================================================================
# handoff.mk    Hand-off views of slice and top, frozen and unorm
# ============================================================================
# Included by the root Makefile after top_unorm.mk and checks.mk. The view
# sets copy databases and reports as they stand and build none of them. A
# missing input stops its set with an error.

HANDOFF_DIR     = build/views
HANDOFF_THREADS = 4

# The signed-off top build, where top_eco.mk names none
TOP_SIGNOFF_RESULTS ?= $(TOP_RESULTS)

SLICE_HANDOFF       = $(HANDOFF_DIR)/tbu_slice
SLICE_UNORM_HANDOFF = $(HANDOFF_DIR)/tbu_slice_unorm
TOP_HANDOFF         = $(HANDOFF_DIR)/tbu_top
TOP_UNORM_HANDOFF   = $(HANDOFF_DIR)/tbu_top_unorm

# Sign-off output of each build, as make signoff names it
SLICE_SIGNOFF_REPORTS       ?= $(SIGNOFF_OUT)/tbu_slice
SLICE_UNORM_SIGNOFF_REPORTS ?= $(SIGNOFF_OUT)/tbu_slice-base
TOP_SIGNOFF_REPORTS         ?= $(SIGNOFF_OUT)/tbu_top
TOP_UNORM_SIGNOFF_REPORTS   ?= $(SIGNOFF_OUT)/tbu_top-unorm

.PHONY: slice-handoff slice-views slice-reports \
        slice-unorm-handoff slice-unorm-views slice-unorm-reports \
        top-handoff top-views top-reports \
        top-unorm-handoff top-unorm-views top-unorm-reports

# ----------------------------------------------------------------------------
# Common steps
# ----------------------------------------------------------------------------

# $(1) files and folders that must exist
define handoff_needs
	@missing=0; \
	for file in $(1); do \
	  test -e $$file || { echo "$@: $$file does not exist"; missing=1; }; \
	done; \
	test $$missing = 0
endef

# $(1) view folder. Everything but the reports is written again.
define handoff_clean
	mkdir -p $(1)/logs
	find $(1) -mindepth 1 -maxdepth 1 ! -name reports ! -name logs -exec rm -rf {} +
	rm -f $(1)/logs/*
endef

# $(1) view folder, $(2) sign-off output
define signoff_reports
	$(call handoff_needs,$(2)/report.json $(2)/timing $(2)/ir)
	rm -rf $(1)/reports/signoff
	mkdir -p $(1)/reports/signoff
	cp -r $(2)/report.json $(2)/timing $(2)/ir $(1)/reports/signoff/
endef

# $(1) view folder, $(2) run name of the project's checks
define flat_reports
	$(call handoff_needs,$(foreach corner,$(CHECK_CORNERS),$(CHECK_DIR)/flat/$(2)/$(corner).log \
	  $(CHECK_DIR)/flat/$(2)/$(corner)) $(CHECK_DIR)/figures/$(2).log)
	rm -rf $(1)/reports/flat $(1)/reports/design_figures.log
	mkdir -p $(1)/reports
	cp -r $(CHECK_DIR)/flat/$(2) $(1)/reports/flat
	cp $(CHECK_DIR)/figures/$(2).log $(1)/reports/design_figures.log
endef

# CI writes the abstract of the placed slice into the same folder as the
# routed one, so the abstract's stamp must hold the routed database's hash.
define frozen_abstract
	$(call handoff_needs,$(VIEWS_STAMPS)/abstract.sha256 $(SLICE_RESULTS)/6_final.odb)
	grep ' $(SLICE_RESULTS)/6_final.odb$$' $(VIEWS_STAMPS)/abstract.sha256 | sha256sum --check --quiet \
	  || { echo "$@: $(TOP_ABSTRACT) is not the abstract of $(SLICE_RESULTS)/6_final.odb (make slice-abstract)"; exit 1; }
endef

# $(1) view folder
define handoff_sums
	cd $(1) && find . -type f ! -name SHA256SUMS ! -path './logs/*' | sort | xargs sha256sum > SHA256SUMS
endef

# ----------------------------------------------------------------------------
# Slice views
# ----------------------------------------------------------------------------

SLICE_ABSTRACT_FILES = tbu_slice.lef tbu_slice.v \
                       tbu_slice_slow.lib tbu_slice_typical.lib tbu_slice_fast.lib \
                       insertion_slow.txt insertion_typical.txt insertion_fast.txt

# $(1) view folder, $(2) flow results, $(3) abstract, $(4) sign-off
# configuration. ASAP7 has one set of extraction rules, so the flow's SPEF
# holds for every corner and is copied once for each.
define slice_views
	$(call handoff_needs,$(addprefix $(2)/6_final.,gds odb spef) $(addprefix $(3)/,$(SLICE_ABSTRACT_FILES)) $(4))
	$(call handoff_clean,$(1))

	cp $(2)/6_final.gds $(1)/tbu_slice.gds
	cp $(3)/tbu_slice.lef $(3)/tbu_slice.v $(1)/
	cp $(3)/tbu_slice_slow.lib $(1)/tbu_slice_ss.lib
	cp $(3)/tbu_slice_typical.lib $(1)/tbu_slice_tt.lib
	cp $(3)/tbu_slice_fast.lib $(1)/tbu_slice_ff.lib

	for corner in ss tt ff; do cp $(2)/6_final.spef $(1)/tbu_slice_$$corner.spef; done

	for mode in func shift; do \
	  FLOW_HOME=$(FLOW_HOME) SIGNOFF_MODE=$$mode MODES_DB=$(2)/6_final.odb MODES_SPEF=$(2)/6_final.spef \
	  MODES_SDC=$(1)/tbu_slice.$$mode.sdc \
	  openroad -no_init -threads $(HANDOFF_THREADS) -exit flow/slice_modes.tcl \
	    > $(1)/logs/$$mode.log 2>&1 || { tail -20 $(1)/logs/$$mode.log; exit 1; }; \
	done

	python3 flow/slice_budgets.py --config $(4) --out $(1)/tbu_slice.budgets.txt \
	  --sdc func=$(1)/tbu_slice.func.sdc shift=$(1)/tbu_slice.shift.sdc \
	  --insertion $(foreach corner,slow typical fast,$(3)/insertion_$(corner).txt)
endef

slice-views:
	$(call frozen_abstract)
	$(call slice_views,$(SLICE_HANDOFF),$(SLICE_RESULTS),$(TOP_ABSTRACT),signoff/tbu_slice.toml)

slice-reports:
	$(call signoff_reports,$(SLICE_HANDOFF),$(SLICE_SIGNOFF_REPORTS))

slice-handoff: slice-views slice-reports
	$(call handoff_sums,$(SLICE_HANDOFF))

slice-unorm-views:
	$(call handoff_needs,$(UNORM_ABSTRACT)/tbu_slice.lef $(UNORM_ECO_RESULTS)/6_final.odb)
	test $(UNORM_ABSTRACT)/tbu_slice.lef -nt $(UNORM_ECO_RESULTS)/6_final.odb \
	  || { echo "$@: $(UNORM_ABSTRACT) is older than the ECO's database (make slice-unorm-abstract)"; exit 1; }
	$(call slice_views,$(SLICE_UNORM_HANDOFF),$(UNORM_ECO_RESULTS),$(UNORM_ABSTRACT),signoff/tbu_slice_eco.toml)

slice-unorm-reports:
	$(call signoff_reports,$(SLICE_UNORM_HANDOFF),$(SLICE_UNORM_SIGNOFF_REPORTS))

slice-unorm-handoff: slice-unorm-views slice-unorm-reports
	$(call handoff_sums,$(SLICE_UNORM_HANDOFF))

# ----------------------------------------------------------------------------
# Top views
# ----------------------------------------------------------------------------

# $(1) view folder, $(2) top results, $(3) slice results, $(4) slice
# abstract. Each level's one SPEF is copied for every corner, since ASAP7 has
# one set of extraction rules. The slice's SPEF serves all eight instances.
define top_views
	$(call handoff_needs,$(addprefix $(2)/6_final.,gds odb spef v) $(3)/6_final.spef \
	  $(addprefix $(4)/,tbu_slice.v tbu_slice_slow.lib tbu_slice_typical.lib tbu_slice_fast.lib))
	$(call handoff_clean,$(1))

	for corner in slow typical fast; do \
	  items=lib; if [ $$corner = slow ]; then items="lib lef"; fi; \
	  FLOW_HOME=$(FLOW_HOME) VIEWS_CORNER=$$corner VIEWS_ITEMS="$$items" VIEWS_DIR=$(1) \
	  VIEWS_DB=$(2)/6_final.odb VIEWS_SPEF=$(2)/6_final.spef VIEWS_SLICE_LIBS=$(4) \
	  openroad -no_init -threads $(HANDOFF_THREADS) -exit flow/top_views.tcl \
	    > $(1)/logs/$$corner.log 2>&1 || { tail -20 $(1)/logs/$$corner.log; exit 1; }; \
	done

	for mode in func shift; do \
	  FLOW_HOME=$(FLOW_HOME) VIEWS_CORNER=slow VIEWS_ITEMS=sdc VIEWS_MODE=$$mode VIEWS_DIR=$(1) \
	  VIEWS_DB=$(2)/6_final.odb VIEWS_SPEF=$(2)/6_final.spef VIEWS_SLICE_LIBS=$(4) \
	  openroad -no_init -threads $(HANDOFF_THREADS) -exit flow/top_views.tcl \
	    > $(1)/logs/$$mode.log 2>&1 || { tail -20 $(1)/logs/$$mode.log; exit 1; }; \
	done

	cp $(2)/6_final.gds $(1)/tbu_top.gds
	cat $(2)/6_final.v $(4)/tbu_slice.v > $(1)/tbu_top.v

	for corner in ss tt ff; do \
	  cp $(2)/6_final.spef $(1)/tbu_top_$$corner.spef; \
	  cp $(3)/6_final.spef $(1)/tbu_slice_$$corner.spef; \
	done
endef

top-views:
	$(call frozen_abstract)
	$(call top_views,$(TOP_HANDOFF),$(TOP_SIGNOFF_RESULTS),$(SLICE_RESULTS),$(TOP_ABSTRACT))

top-reports:
	$(call signoff_reports,$(TOP_HANDOFF),$(TOP_SIGNOFF_REPORTS))
	$(call flat_reports,$(TOP_HANDOFF),final)

top-handoff: top-views top-reports
	$(call handoff_sums,$(TOP_HANDOFF))

top-unorm-views:
	$(call top_views,$(TOP_UNORM_HANDOFF),$(TOP_UNORM_RESULTS),$(UNORM_ECO_RESULTS),$(UNORM_ABSTRACT))

top-unorm-reports:
	$(call signoff_reports,$(TOP_UNORM_HANDOFF),$(TOP_UNORM_SIGNOFF_REPORTS))
	$(call flat_reports,$(TOP_UNORM_HANDOFF),unorm)

top-unorm-handoff: top-unorm-views top-unorm-reports
	$(call handoff_sums,$(TOP_UNORM_HANDOFF))

# ============================================================================
# Makefile    Lempa-TBU build, checks and placed views
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
export TMPDIR := /tmp

SIGNOFF_OUT     = build/signoff
SIGNOFF_THREADS = 8

# SIGNOFF_RECORD=--record writes each run's figures to runs/signoff.csv, to
# be committed. A release run from a clean checkout uses
# SIGNOFF_RECORD=--release: the release bars, nothing open, and its figures
# compared with the committed rows (the sign-off command refuses to record
# in a release run).
SIGNOFF_RECORD  =

SLICE_FINAL = build/tbu_slice/results/asap7/tbu_slice/base/6_final
TOP_FINAL   = $(TOP_SIGNOFF_RESULTS)/6_final

.PHONY: all ci eco-design-bench lock bench early floorplan-check top-floorplan-check pictures model views signoff clean

all: views

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------

include flow/slice.mk
include flow/slice_eco.mk
include eco/eco.mk
include flow/slice_unorm_eco.mk
include flow/views.mk
include flow/top.mk
include flow/top_eco.mk
include flow/top_unorm.mk
include model/model.mk
include checks/checks.mk
include flow/handoff.mk

# The whole sign-off runs two makes side by side, and both check the
# slice's stamps. Each make therefore writes a stamp through a temporary
# file of its own; with the one name of the stage files, one make removed
# the file that the other was about to move, and the top's build stopped.
# The stamp macros are redefined here rather than in the stage files,
# because those files are inputs of every stage and an edit would run
# each stage again.
define slice_stamp
	@mkdir -p $(SLICE_STAMPS)
	@new=$@.$$$$; \
	for file in $(1); do \
	  case " $(SLICE_SETTINGS) " in \
	    *" $$file "*) printf '%s  %s\n' "$$($(call slice_section,$(2)) $$file | sha256sum | cut -c1-64)" $$file ;; \
	    *) sha256sum $$file ;; \
	  esac; \
	done > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$@: inputs changed"; fi
endef

define top_stamp
	@mkdir -p $(TOP_STAMPS)
	@new=$@.$$$$; \
	for file in $(1); do \
	  case " $(TOP_SETTINGS) " in \
	    *" $$file "*) printf '%s  %s\n' "$$($(call top_section,$(2)) $$file | sha256sum | cut -c1-64)" $$file ;; \
	    *) sha256sum $$file ;; \
	  esac; \
	done > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$@: inputs changed"; fi
endef

# ----------------------------------------------------------------------------
# Checks of every landing
# ----------------------------------------------------------------------------

lock:
	signoff lock

# The slice is tested where it stands, through the top's testbench.
bench:
	signoff run signoff/tbu_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/tbu_top.bench
	signoff run signoff/tbu_slice.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/tbu_slice.bench

# The slice is judged on its placed database, the top on its synthesized
# netlist, since CI does not place the top.
early: slice-place top-synth
	signoff run signoff/tbu_slice.toml --early $(SLICE_PLACED)
	signoff run signoff/tbu_top.toml --early $(TOP_RESULTS)/1_2_yosys.v

floorplan-check: slice-place
	openroad -no_init -exit flow/check_slice_floorplan.tcl

top-floorplan-check: top-place
	openroad -no_init -exit flow/check_top_floorplan.tcl

# Layout pictures of both routed levels, committed under runs/
pictures: $(SLICE_FINAL).gds $(TOP_FINAL).gds
	LAYOUT_DB=$(SLICE_FINAL).odb LAYOUT_TSV=build/tbu_slice/routed.tsv openroad -no_init -exit flow/layout_dump.tcl
	LAYOUT_TSV=build/tbu_slice/routed.tsv LAYOUT_PNG=runs/tbu_slice_routed.png LAYOUT_WIDTH=800 klayout -zz -r flow/layout_picture.py
	LAYOUT_DB=$(TOP_FINAL).odb LAYOUT_TSV=build/tbu_top/routed.tsv openroad -no_init -exit flow/layout_dump.tcl
	LAYOUT_TSV=build/tbu_top/routed.tsv LAYOUT_PNG=runs/tbu_top_routed.png LAYOUT_WIDTH=1400 klayout -zz -r flow/layout_picture.py

# CI does not route the slice, so the top is built on the views of the
# placed slice. The rounding build is checked too: its patches must apply,
# the unit bench of tbu_unorm must pass on every FP16 input, and the top's
# bench must pass on the sources that the rounding build's design names.
ci:
	$(MAKE) --no-print-directory SLICE_VIEWS_FROM=placed lock bench eco-src eco-unit eco-design-bench early floorplan-check

eco-design-bench: $(UNORM_ECO_RTL)
	signoff run signoff/tbu_top_eco.toml --only lock,design,bench -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/tbu_top-unorm.bench

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

views: slice-handoff slice-unorm-handoff top-handoff top-unorm-handoff

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------

# Every level to GDS, the sign-off command on each, then the project's own
# checks, for the frozen build and for the build with the rounding ECO, and
# last the hand-off views of both. Steps that do not depend on each other
# run side by side, and their logs go to build/:
#   1. the slice and its views, beside the rounding ECO's benches and
#      mutants (eco-bench, 2 threads);
#   2. the slice's sign-off and the late change's slice ECO (whose views the
#      top's timing ECO reads) beside the top's build to routed GDS;
#   3. the ECO slice's sign-off beside the top's timing ECO;
#   4. the top's sign-off beside the unorm top's build and sign-off;
#   5. the project's checks of both builds side by side; 6. the views.
# Runs side by side may write runs/signoff.csv (SIGNOFF_RECORD=--record):
# the sign-off command locks the file while it writes its rows. The top's
# power and IR drop count each slice at the power of the slice's own
# sign-off run, so a top run writes record rows only when every step before
# it passed, the slices' sign-offs included. A slice's sign-off beside a
# route (12 threads) gets 3 threads, so that the two fit the machine's 15
# cores; the two top sign-offs get 7 each. A failing step does not stop the
# later ones, and the target fails at the end if any step failed.
SIGNOFF_SLICE_THREADS = 3
SIGNOFF_PAIR_THREADS  = 7

signoff:
	failed=""; \
	mkdir -p build; \
	$(MAKE) --no-print-directory eco-bench > build/eco_bench.log 2>&1 & \
	eco_run=$$!; \
	$(MAKE) --no-print-directory slice-final slice-abstract || failed="$$failed slice-final"; \
	signoff run signoff/tbu_slice.toml -j $(SIGNOFF_SLICE_THREADS) $(SIGNOFF_RECORD) > build/signoff_tbu_slice.log 2>&1 & \
	slice_run=$$!; \
	$(MAKE) --no-print-directory slice-unorm-eco slice-unorm-abstract > build/slice_unorm_eco.log 2>&1 & \
	unorm_run=$$!; \
	$(MAKE) --no-print-directory top-final || failed="$$failed top"; \
	wait $$unorm_run || failed="$$failed slice-unorm-eco"; \
	wait $$slice_run || failed="$$failed tbu_slice"; \
	tail -3 build/signoff_tbu_slice.log; \
	signoff run signoff/tbu_slice_eco.toml -j $(SIGNOFF_SLICE_THREADS) $(SIGNOFF_RECORD) --out build/signoff/tbu_slice-base \
	  > build/signoff_tbu_slice-base.log 2>&1 & \
	slice_base_run=$$!; \
	$(MAKE) --no-print-directory $(TOP_FINAL).gds || failed="$$failed top-eco"; \
	wait $$slice_base_run || failed="$$failed tbu_slice-base"; \
	tail -3 build/signoff_tbu_slice-base.log; \
	top_record="$(SIGNOFF_RECORD)"; \
	if [ "$$top_record" = --record ] && [ -n "$$failed" ]; then \
	  top_record=""; \
	  echo "make signoff: the top sign-offs write no record rows, since a step before them failed:$$failed"; \
	fi; \
	signoff run signoff/tbu_top.toml -j $(SIGNOFF_PAIR_THREADS) $$top_record > build/signoff_tbu_top.log 2>&1 & \
	top_run=$$!; \
	$(MAKE) --no-print-directory top-unorm || failed="$$failed top-unorm"; \
	signoff run signoff/tbu_top_eco.toml -j $(SIGNOFF_PAIR_THREADS) $$top_record --out build/signoff/tbu_top-unorm \
	  || failed="$$failed tbu_top-unorm"; \
	wait $$top_run || failed="$$failed tbu_top"; \
	tail -3 build/signoff_tbu_top.log; \
	$(MAKE) --no-print-directory $(CHECK_CELL_MODELS) || failed="$$failed check-models"; \
	$(MAKE) --no-print-directory -k checks > build/checks_final.log 2>&1 & \
	checks_run=$$!; \
	$(MAKE) --no-print-directory -k checks CHECK_RUN=unorm \
	  CHECK_SLICE_NETLIST=build/signoff/tbu_slice-base/layout/final.v \
	  CHECK_SLICE_SPEF='build/signoff/tbu_slice-base/parasitics/$$$$corner.spef' \
	  CHECK_SLICE_DB=$(UNORM_ECO_RESULTS)/6_final.odb CHECK_SLICE_REPORT=build/signoff/tbu_slice-base/report.json \
	  CHECK_TOP_NETLIST=build/signoff/tbu_top-unorm/layout/final.v \
	  CHECK_TOP_SPEF='build/signoff/tbu_top-unorm/parasitics/$$$$corner.spef' \
	  CHECK_TOP_DB=$(TOP_UNORM_RESULTS)/6_final.odb CHECK_TOP_REPORT=build/signoff/tbu_top-unorm/report.json \
	  || failed="$$failed checks-unorm"; \
	wait $$checks_run || failed="$$failed checks"; \
	grep -E '^[a-z_]+( [A-Za-z]+)?: (PASS|FAIL)' build/checks_final.log || true; \
	$(MAKE) --no-print-directory views || failed="$$failed views"; \
	wait $$eco_run || failed="$$failed eco-bench"; \
	tail -3 build/eco_bench.log; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

clean:
	rm -rf build/*

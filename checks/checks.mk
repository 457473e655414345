# ============================================================================
# checks.mk    Project checks beside the sign-off command
# ============================================================================
# Included by the root Makefile and run from the project root. Every input
# is a variable, so that a check can be pointed at another netlist or
# database, as the check-cases target does.

CHECK_THREADS       = 2
CHECK_RUN          ?= final
CHECK_DIR           = build/checks
CHECK_TIMEOUT       = 3600
CHECK_CORNERS      ?= SS FF

CHECK_SLICE_NETLIST ?= build/signoff/tbu_slice/layout/final.v
CHECK_TOP_NETLIST   ?= build/signoff/tbu_top/layout/final.v
CHECK_SLICE_SPEF    ?= build/signoff/tbu_slice/parasitics/$$corner.spef
CHECK_TOP_SPEF      ?= build/signoff/tbu_top/parasitics/$$corner.spef
CHECK_TOP_SDC       ?= constraints/tbu_top.sdc

CHECK_SLICE_SCAN_DB ?= build/tbu_slice/results/asap7/tbu_slice/base/2_1_floorplan.odb
CHECK_SLICE_DB      ?= build/tbu_slice/results/asap7/tbu_slice/base/6_final.odb
CHECK_TOP_DB        ?= $(TOP_SIGNOFF_RESULTS)/6_final.odb
CHECK_SLICE_ECO_DB  ?= build/tbu_slice_eco/results/asap7/tbu_slice/base/6_final.odb
CHECK_SLICE_REPORT  ?= build/signoff/tbu_slice/report.json
CHECK_TOP_REPORT    ?= build/signoff/tbu_top/report.json

CHECK_CELL_MODELS   = $(CHECK_DIR)/models/asap7_cells.v
CHECK_SRAM_MODEL    = $(CHECK_DIR)/models/fakeram7_256x32.v
CHECK_IVERILOG      = iverilog -g2012 -Wno-timescale

.PHONY: checks flat-timing scan-shift reset-four-state design-figures unmoved-share check-cases

checks: flat-timing scan-shift reset-four-state design-figures

# ----------------------------------------------------------------------------
# Flat timing and port register skew
# ----------------------------------------------------------------------------
flat-timing:
	@mkdir -p $(CHECK_DIR)/flat/$(CHECK_RUN)
	for corner in $(CHECK_CORNERS); do \
	  FLAT_CORNER=$$corner \
	  FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) FLAT_SLICE_NETLIST=$(CHECK_SLICE_NETLIST) \
	  FLAT_TOP_SPEF=$(CHECK_TOP_SPEF) FLAT_SLICE_SPEF=$(CHECK_SLICE_SPEF) FLAT_SDC=$(CHECK_TOP_SDC) \
	  FLAT_REPORTS=$(CHECK_DIR)/flat/$(CHECK_RUN)/$$corner \
	  timeout $(CHECK_TIMEOUT) sta -no_init -no_splash -threads $(CHECK_THREADS) -exit checks/flat_timing.tcl \
	    > $(CHECK_DIR)/flat/$(CHECK_RUN)/$$corner.log 2>&1 || true; \
	  grep -v 'Warning 1212' $(CHECK_DIR)/flat/$(CHECK_RUN)/$$corner.log | tail -30; \
	done
	for corner in $(CHECK_CORNERS); do \
	  grep -q "^flat_timing $$corner: PASS" $(CHECK_DIR)/flat/$(CHECK_RUN)/$$corner.log; \
	  grep -q "^port_register_skew $$corner: PASS" $(CHECK_DIR)/flat/$(CHECK_RUN)/$$corner.log; \
	done

# ----------------------------------------------------------------------------
# Gate-level simulations
# ----------------------------------------------------------------------------
# The models are generated copies of the platform's RVT models, renamed for
# LVT and SLVT, and are never committed.
$(CHECK_CELL_MODELS) $(CHECK_SRAM_MODEL) &: checks/cell_models.py
	@mkdir -p $(CHECK_DIR)/models
	python3 checks/cell_models.py $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODEL)

CHECK_SIM_FILES = $(CHECK_SLICE_NETLIST) $(CHECK_TOP_NETLIST) $(CHECK_SRAM_MODEL) $(CHECK_CELL_MODELS)

scan-shift: $(CHECK_CELL_MODELS)
	@mkdir -p $(CHECK_DIR)/scan/$(CHECK_RUN)
	python3 checks/scan_chains.py --top $(CHECK_TOP_NETLIST) --slice $(CHECK_SLICE_NETLIST) \
	  --svh $(CHECK_DIR)/scan/$(CHECK_RUN)/chains.svh | tee $(CHECK_DIR)/scan/$(CHECK_RUN)/chains.log
	$(CHECK_IVERILOG) -s scan_shift_tb -I $(CHECK_DIR)/scan/$(CHECK_RUN) -o $(CHECK_DIR)/scan/$(CHECK_RUN)/shift.vvp \
	  checks/scan_shift_tb.sv $(CHECK_SIM_FILES) > $(CHECK_DIR)/scan/$(CHECK_RUN)/compile.log 2>&1 \
	  || { grep -v ifnone $(CHECK_DIR)/scan/$(CHECK_RUN)/compile.log | tail -20; exit 1; }
	timeout $(CHECK_TIMEOUT) vvp -n $(CHECK_DIR)/scan/$(CHECK_RUN)/shift.vvp | tee $(CHECK_DIR)/scan/$(CHECK_RUN)/shift.log
	grep -q '^scan_shift: PASS' $(CHECK_DIR)/scan/$(CHECK_RUN)/shift.log

reset-four-state: $(CHECK_CELL_MODELS)
	@mkdir -p $(CHECK_DIR)/reset/$(CHECK_RUN)
	$(CHECK_IVERILOG) -s reset_tb -o $(CHECK_DIR)/reset/$(CHECK_RUN)/reset.vvp \
	  checks/reset_tb.sv $(CHECK_SIM_FILES) > $(CHECK_DIR)/reset/$(CHECK_RUN)/compile.log 2>&1 \
	  || { grep -v ifnone $(CHECK_DIR)/reset/$(CHECK_RUN)/compile.log | tail -20; exit 1; }
	for first in core axi both; do \
	  timeout $(CHECK_TIMEOUT) vvp -n $(CHECK_DIR)/reset/$(CHECK_RUN)/reset.vvp +first=$$first \
	    | tee $(CHECK_DIR)/reset/$(CHECK_RUN)/$$first.log; \
	done
	grep -q '^reset_four_state core: PASS' $(CHECK_DIR)/reset/$(CHECK_RUN)/core.log
	grep -q '^reset_four_state axi: PASS' $(CHECK_DIR)/reset/$(CHECK_RUN)/axi.log
	grep -q '^reset_four_state both: PASS' $(CHECK_DIR)/reset/$(CHECK_RUN)/both.log

# ----------------------------------------------------------------------------
# Figures beside sign-off
# ----------------------------------------------------------------------------
design-figures:
	@mkdir -p $(CHECK_DIR)/figures
	FIGURES_SLICE_SCAN_DB=$(CHECK_SLICE_SCAN_DB) FIGURES_SLICE_DB=$(CHECK_SLICE_DB) FIGURES_TOP_DB=$(CHECK_TOP_DB) \
	FIGURES_SLICE_REPORT=$(CHECK_SLICE_REPORT) FIGURES_TOP_REPORT=$(CHECK_TOP_REPORT) \
	timeout $(CHECK_TIMEOUT) openroad -no_init -threads $(CHECK_THREADS) -exit checks/design_figures.tcl \
	  | tee $(CHECK_DIR)/figures/$(CHECK_RUN).log

# ----------------------------------------------------------------------------
# Frozen slice cells left in place by the ECO
# ----------------------------------------------------------------------------
unmoved-share:
	UNMOVED_FROZEN_DB=$(CHECK_SLICE_DB) UNMOVED_ECO_DB=$(CHECK_SLICE_ECO_DB) \
	  openroad -no_init -threads 1 -exit checks/unmoved_share.tcl

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each check runs once on an input with a planted fault and must fail with
# its own FAIL line. The faults are planted in copies under build/checks.
CHECK_CASES    = $(CHECK_DIR)/cases
CHECK_MAKEFILE := $(firstword $(MAKEFILE_LIST))

define expect_failure
	@echo "case $(1): expecting $(2)"
	@if $(MAKE) --no-print-directory -f $(CHECK_MAKEFILE) $(3) > $(CHECK_CASES)/$(1).log 2>&1; then \
	  echo "case $(1): the check passed on a bad input"; exit 1; fi
	@grep -m1 '$(2)' $(CHECK_CASES)/$(1).log || { echo "case $(1): no '$(2)' line"; tail -5 $(CHECK_CASES)/$(1).log; exit 1; }
endef

check-cases: $(CHECK_CELL_MODELS)
	@mkdir -p $(CHECK_CASES)
	python3 tests/cases/cut_scan_link.py --pin SI --slice $(CHECK_SLICE_NETLIST) --out $(CHECK_CASES)/slice_si_cut.v
	python3 tests/cases/cut_scan_link.py --pin SE --slice $(CHECK_SLICE_NETLIST) --out $(CHECK_CASES)/slice_se_cut.v
	python3 tests/cases/remove_control_reset.py --top $(CHECK_TOP_NETLIST) --slice $(CHECK_SLICE_NETLIST) \
	  --out $(CHECK_CASES)/top_reset_removed.v
	CASE_SLICE_DB=$(CHECK_SLICE_DB) openroad -no_init -threads 1 -exit tests/cases/slice_m6_wire.tcl
	CASE_SLICE_DB=$(CHECK_SLICE_DB) openroad -no_init -threads 1 -exit tests/cases/unmoved_shift.tcl
	$(call expect_failure,scan_link_cut,scan_chains: FAIL.*chain 0:,scan-shift CHECK_RUN=case_si CHECK_SLICE_NETLIST=$(CHECK_CASES)/slice_si_cut.v)
	$(call expect_failure,scan_enable_cut,scan_shift: FAIL,scan-shift CHECK_RUN=case_se CHECK_SLICE_NETLIST=$(CHECK_CASES)/slice_se_cut.v)
	$(call expect_failure,reset_removed,reset_four_state both: FAIL,reset-four-state CHECK_RUN=case_reset CHECK_TOP_NETLIST=$(CHECK_CASES)/top_reset_removed.v)
	$(call expect_failure,flat_setup,flat_timing SS: FAIL.*setup WNS,flat-timing CHECK_RUN=case_setup CHECK_CORNERS=SS CHECK_TOP_SDC=tests/cases/setup_margin.sdc)
	$(call expect_failure,port_skew,port_register_skew SS: FAIL,flat-timing CHECK_RUN=case_skew CHECK_CORNERS=SS CHECK_TOP_SDC=tests/cases/slice_clock_late.sdc)
	$(call expect_failure,m6_reserved,design_figures: FAIL.*M6 shapes on reserved tracks,design-figures CHECK_RUN=case_m6 CHECK_SLICE_DB=$(CHECK_CASES)/slice_m6_reserved.odb)
	$(call expect_failure,ir_over_share,design_figures: FAIL.*top drop on VDD,design-figures CHECK_RUN=case_ir CHECK_SLICE_REPORT=tests/cases/ir_over_share/tbu_slice.json CHECK_TOP_REPORT=tests/cases/ir_over_share/tbu_top.json)
	$(call expect_failure,unmoved_share,unmoved_share: FAIL,unmoved-share CHECK_SLICE_ECO_DB=$(CHECK_CASES)/slice_moved.odb)

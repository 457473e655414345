# ============================================================================
# eco.mk    Rounding ECO sources, benches and mutants
# ============================================================================
# Included by the root Makefile after flow/slice.mk, which defines FORCE. The
# frozen sources stay as they are. The ECO's RTL and bench changes are
# patches that are applied to a copy under build/eco/src.

ECO_WORK      = build/eco
ECO_SOURCE    = $(ECO_WORK)/src
ECO_THREADS   = 2
ECO_TIMEOUT   = 300
ECO_PATCHES   = eco/tbu_unorm.patch eco/tbu_bench.patch
ECO_MUTANTS   = $(sort $(wildcard tests/cases/eco_unorm/*.patch))
ECO_PATCH     = patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch
ECO_VERILATOR = verilator --binary --timing -j $(ECO_THREADS) -Wno-fatal --top-module tbu_unorm_tb

# The top's sign-off configuration and the files that its design check
# names come along, so that the sign-off command can run the top's bench
# from the copy's root.
ECO_FROZEN    = $(sort $(shell find rtl model tb designs -type f)) \
                signoff/tbu_top.toml signoff/tbu_top.limits.toml $(wildcard signoff/tbu_top/*.toml) \
                doc/specification.rst \
                flow/tbu_top/config.mk constraints/tbu_top.sdc

.PHONY: eco-src eco-unit eco-top-bench eco-mutants eco-bench

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# The stamp is rewritten only when a hash differs, so the copy is made again
# only when a patch or a frozen file changes in content.
$(ECO_WORK)/src.sha256: FORCE
	@mkdir -p $(ECO_WORK)
	@sha256sum $(ECO_PATCHES) $(ECO_FROZEN) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi

$(ECO_SOURCE)/patched: $(ECO_WORK)/src.sha256
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp --parents $(ECO_FROZEN) $(ECO_SOURCE)
	for patch in $(ECO_PATCHES); do $(ECO_PATCH) -d $(ECO_SOURCE) < $$patch; done
	touch $@

eco-src: $(ECO_SOURCE)/patched

# ----------------------------------------------------------------------------
# Unit bench of tbu_unorm
# ----------------------------------------------------------------------------
eco-unit: $(ECO_SOURCE)/patched
	@mkdir -p $(ECO_WORK)/unit
	$(ECO_VERILATOR) --Mdir $(ECO_WORK)/unit/obj -o unit \
	  $(ECO_SOURCE)/model/tbu_ref_pkg.sv $(ECO_SOURCE)/rtl/slice/tbu_unorm.sv eco/tbu_unorm_tb.sv \
	  > $(ECO_WORK)/unit/build.log 2>&1 || { tail -20 $(ECO_WORK)/unit/build.log; exit 1; }
	timeout $(ECO_TIMEOUT) $(ECO_WORK)/unit/obj/unit | tee $(ECO_WORK)/unit/unit.log
	grep -q '^tbu_unorm_tb: PASS' $(ECO_WORK)/unit/unit.log

# ----------------------------------------------------------------------------
# Top bench on the patched RTL and model
# ----------------------------------------------------------------------------
eco-top-bench: $(ECO_SOURCE)/patched
	cd $(ECO_SOURCE) && signoff run signoff/tbu_top.toml --only design,bench -j $(ECO_THREADS) \
	  --out $(CURDIR)/$(ECO_WORK)/signoff/tbu_top.bench

# ----------------------------------------------------------------------------
# Mutants of the rounding
# ----------------------------------------------------------------------------
# Each case replaces the patched tbu_unorm, and the unit bench must fail on
# it with its own FAIL line. The frozen, truncating module is the first case.
# A case that does not apply, build or finish fails the target.
eco-mutants: $(ECO_SOURCE)/patched
	@rm -rf $(ECO_WORK)/mutants
	@survivors=""; \
	for mutant in frozen $(basename $(notdir $(ECO_MUTANTS))); do \
	  folder=$(ECO_WORK)/mutants/$$mutant; \
	  mkdir -p $$folder/rtl/slice; \
	  if [ $$mutant = frozen ]; then \
	    cp rtl/slice/tbu_unorm.sv $$folder/rtl/slice; \
	  else \
	    cp $(ECO_SOURCE)/rtl/slice/tbu_unorm.sv $$folder/rtl/slice; \
	    $(ECO_PATCH) -d $$folder < tests/cases/eco_unorm/$$mutant.patch > $$folder/patch.log \
	      || { echo "$$mutant: the patch does not apply"; cat $$folder/patch.log; exit 1; }; \
	  fi; \
	  $(ECO_VERILATOR) --Mdir $$folder/obj -o unit \
	    $(ECO_SOURCE)/model/tbu_ref_pkg.sv $$folder/rtl/slice/tbu_unorm.sv eco/tbu_unorm_tb.sv \
	    > $$folder/build.log 2>&1 || { echo "$$mutant: build failed"; tail -20 $$folder/build.log; exit 1; }; \
	  status=0; \
	  timeout $(ECO_TIMEOUT) $$folder/obj/unit > $$folder/unit.log 2>&1 || status=$$?; \
	  verdict=SURVIVED; \
	  if [ $$status -eq 124 ]; then verdict='FAIL (time-out)'; \
	  elif [ $$status -ne 0 ] && grep -q '^tbu_unorm_tb: FAIL' $$folder/unit.log; then verdict=caught; fi; \
	  [ "$$verdict" = caught ] || survivors="$$survivors $$mutant"; \
	  printf '%-20s %-10s %s\n' $$mutant "$$verdict" "$$(grep -m1 ' gives ' $$folder/unit.log | cut -d' ' -f2-)"; \
	done; \
	if [ -n "$$survivors" ]; then echo "eco-mutants: not caught:$$survivors"; exit 1; fi; \
	echo "eco-mutants: every case caught"

# ----------------------------------------------------------------------------
# Every check of the ECO's RTL
# ----------------------------------------------------------------------------
eco-bench: eco-unit eco-top-bench eco-mutants

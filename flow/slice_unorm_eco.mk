# ============================================================================
# slice_unorm_eco.mk    Rounding unorm ECO on the frozen routed slice
# ============================================================================
# Included by the root Makefile after slice.mk. SLICE_FROZEN names the
# folder of the frozen slice's 6_final files and 1_2_yosys.v, which are
# only read. With UNORM_ECO_REUSE = 0 every cell of the packer's tbu_unorm
# instances is replaced by the fresh netlist, as in the dry run without
# patches, instead of keeping the frozen cells that the new logic can use.

SLICE_FROZEN       ?= $(SLICE_RESULTS)
UNORM_ECO_PATCHES  ?= $(sort $(wildcard eco/*.patch))
UNORM_ECO_REUSE    ?= 1
UNORM_ECO_THREADS   = 3

UNORM_ECO_WORK     ?= build/tbu_slice_eco
UNORM_ECO_RESULTS   = $(UNORM_ECO_WORK)/results/asap7/tbu_slice/base
UNORM_ECO_SYNTH     = $(UNORM_ECO_WORK)/synth
UNORM_ECO_SOURCE    = $(UNORM_ECO_WORK)/src
UNORM_ECO_RTL       = $(UNORM_ECO_SOURCE)/rtl/slice/tbu_unorm.sv

# WIDE_NARROW of every tbu_unorm instance in a packer lane
UNORM_PARAMETERS   := $(shell sed -n 's/^ *tbu_unorm #(\.WIDE(\([0-9]*\)), *\.NARROW(\([0-9]*\))).*/\1_\2/p' \
                        rtl/slice/tbu_pack_lane.sv | sort -u)

UNORM_ECO_ORFS      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                      DESIGN_CONFIG=flow/tbu_slice/config.mk \
                      WORK_HOME=$(UNORM_ECO_WORK) \
                      NUM_CORES=$(UNORM_ECO_THREADS) \
                      DONT_USE_CELLS='$(SLICE_DONT_USE)'

.PHONY: slice-unorm-eco slice-unorm-synth

# The frozen files come from the slice's final stage.
$(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.sdc $(SLICE_RESULTS)/6_final.spef: $(SLICE_RESULTS)/6_final.gds ;

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# The RTL, model and testbench are copied, and the patches of eco/ applied
# to the copy, which designs/tbu_slice_eco.json names.
$(UNORM_ECO_RTL): $(shell find rtl model tb -type f) $(UNORM_ECO_PATCHES)
	rm -rf $(UNORM_ECO_SOURCE)
	mkdir -p $(UNORM_ECO_SOURCE)
	cp -r rtl model tb $(UNORM_ECO_SOURCE)
	for patch in $(UNORM_ECO_PATCHES); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(UNORM_ECO_SOURCE) < $$patch; \
	done

# ----------------------------------------------------------------------------
# Synthesis of the conversion
# ----------------------------------------------------------------------------
# The frozen RTL is synthesized too: its netlists identify the bits of each
# frozen instance's boundary.
UNORM_NETLISTS = $(foreach set,$(UNORM_PARAMETERS),$(foreach kind,reference patched, \
                   $(UNORM_ECO_SYNTH)/$(kind)/tbu_unorm_w$(word 1,$(subst _, ,$(set)))_n$(word 2,$(subst _, ,$(set))).blif))

$(UNORM_NETLISTS) &: $(UNORM_ECO_RTL) flow/tbu_slice/unorm_synth.tcl
	@test -n "$(UNORM_PARAMETERS)" || { echo "no tbu_unorm instance in rtl/slice/tbu_pack_lane.sv"; exit 1; }
	for kind in reference patched; do \
	  rtl=$(UNORM_ECO_RTL); \
	  if [ $$kind = reference ]; then rtl=rtl/slice/tbu_unorm.sv; fi; \
	  mkdir -p $(UNORM_ECO_SYNTH)/$$kind; \
	  for set in $(UNORM_PARAMETERS); do \
	    $(UNORM_ECO_ORFS) run-yosys RUN_YOSYS_ARGS="-c flow/tbu_slice/unorm_synth.tcl" \
	      UNORM_WIDE=$${set%_*} UNORM_NARROW=$${set#*_} UNORM_RTL=$$rtl \
	      UNORM_SYNTH_DIR=$(UNORM_ECO_SYNTH)/$$kind > $(UNORM_ECO_SYNTH)/$$kind/$$set.log 2>&1 \
	      || { tail -20 $(UNORM_ECO_SYNTH)/$$kind/$$set.log; exit 1; }; \
	  done; \
	done

slice-unorm-synth: $(UNORM_NETLISTS)

# The synthesized slice after the change: the frozen netlist with the
# packer's tbu_unorm modules replaced by the patched ones.
$(UNORM_ECO_RESULTS)/1_2_yosys.v: $(SLICE_FROZEN)/1_2_yosys.v $(UNORM_NETLISTS) flow/tbu_slice/unorm_netlist.py
	@mkdir -p $(UNORM_ECO_RESULTS)
	python3 flow/tbu_slice/unorm_netlist.py $(SLICE_FROZEN)/1_2_yosys.v $(UNORM_ECO_SYNTH)/patched $@

# ----------------------------------------------------------------------------
# Layout ECO
# ----------------------------------------------------------------------------
UNORM_ECO_INPUTS = $(SLICE_FROZEN)/6_final.odb \
                   $(SLICE_FROZEN)/6_final.sdc \
                   $(SLICE_FROZEN)/6_final.spef \
                   $(UNORM_NETLISTS) \
                   constraints/tbu_slice.sdc \
                   flow/tbu_slice/unorm_eco.tcl \
                   flow/tbu_slice/unorm_patch.py \
                   flow/tbu_slice/slice_timing.tcl

# The ECO reads the constraints in sign-off's functional mode, and the final
# stage reads them in the flow's mode. The frozen 6_final.sdc is not used,
# since it names pins of the cells that the ECO removes.
$(UNORM_ECO_RESULTS)/5_route.odb: $(UNORM_ECO_INPUTS)
	@mkdir -p $(UNORM_ECO_RESULTS)
	rm -f $@
	cp $(SLICE_FROZEN)/6_final.odb $(UNORM_ECO_RESULTS)/5_unorm_start.odb
	cp constraints/tbu_slice.sdc $(UNORM_ECO_RESULTS)/5_unorm_start.sdc
	rm -f $(UNORM_ECO_RESULTS)/5_unorm_eco.odb
	SIGNOFF_MODE=func $(UNORM_ECO_ORFS) run RUN_SCRIPT=flow/tbu_slice/unorm_eco.tcl RUN_LOG_NAME_STEM=5_unorm_eco \
	  UNORM_ECO_SPEF=$(SLICE_FROZEN)/6_final.spef UNORM_SYNTH_DIR=$(UNORM_ECO_SYNTH) \
	  UNORM_ECO_REUSE=$(UNORM_ECO_REUSE)
	test -f $(UNORM_ECO_RESULTS)/5_unorm_eco.odb
	cp $(UNORM_ECO_RESULTS)/5_unorm_eco.odb $@
	cp constraints/tbu_slice.sdc $(UNORM_ECO_RESULTS)/5_route.sdc

# ----------------------------------------------------------------------------
# Final report, GDS and checks
# ----------------------------------------------------------------------------
$(UNORM_ECO_RESULTS)/6_final.gds: $(UNORM_ECO_RESULTS)/5_route.odb flow/tbu_slice/final_report.tcl
	$(UNORM_ECO_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(UNORM_ECO_ORFS) do-gds
	RESERVED_TRACKS_DB=$(UNORM_ECO_RESULTS)/6_final.odb openroad -no_init -threads 1 -exit flow/tbu_slice/reserved_tracks.tcl
	MERGE_LOOP_DB=$(UNORM_ECO_RESULTS)/6_final.odb openroad -no_init -threads 1 -exit flow/tbu_slice/check_merge_loop.tcl
	$(MAKE) --no-print-directory unmoved-share CHECK_SLICE_DB=$(SLICE_FROZEN)/6_final.odb \
	  CHECK_SLICE_ECO_DB=$(UNORM_ECO_RESULTS)/6_final.odb

slice-unorm-eco: $(UNORM_ECO_RESULTS)/6_final.gds $(UNORM_ECO_RESULTS)/1_2_yosys.v

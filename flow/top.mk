# ============================================================================
# top.mk    Top flow from synthesis to GDS
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow

TOP_WORK     = build/tbu_top
TOP_RESULTS  = $(TOP_WORK)/results/asap7/tbu_top/base
TOP_STAMPS   = $(TOP_WORK)/stamps

# Only make's command line can add DFFHQx4 to the platform's list, and it
# has no scan twin. Synthesis maps to RVT and LVT alone, so that SLVT, held
# to 35% of the cells for standby leakage, goes only where repair needs it.
TOP_DONT_USE       = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TOP_DONT_USE_SYNTH = $(TOP_DONT_USE) *_ASAP7_75t_SL

# The slice's GDS is merged into the top's at the end.
TOP_SLICE_GDS = build/tbu_slice/results/asap7/tbu_slice/base/6_final.gds
TOP_INSERTION = $(foreach corner,slow typical fast,$(TOP_ABSTRACT)/insertion_$(corner).txt)

TOP_THREADS = 8
TOP_ORFS    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=flow/tbu_top/config.mk \
              WORK_HOME=$(TOP_WORK) \
              TOP_SLICE_ABSTRACT=$(TOP_ABSTRACT) \
              TOP_SLICE_GDS=$(TOP_SLICE_GDS) \
              NUM_CORES=$(TOP_THREADS)

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

TOP_SETTINGS = flow/top.mk flow/tbu_top/config.mk

TOP_SYNTH_INPUTS = $(TOP_SETTINGS) \
                   $(TOP_ABSTRACT_VIEWS) \
                   rtl/common/tbu_pkg.sv \
                   rtl/common/tbu_reset_sync.sv \
                   $(sort $(wildcard rtl/top/*.sv))

TOP_FLOORPLAN_INPUTS = $(TOP_SETTINGS) \
                       $(TOP_RESULTS)/1_synth.odb \
                       constraints/tbu_top.sdc \
                       flow/scripts/scan_swap.tcl \
                       flow/tbu_top/outline.tcl \
                       flow/tbu_top/slices.tcl \
                       flow/tbu_top/stations.tcl \
                       flow/tbu_top/synchronizers.tcl \
                       flow/tbu_top/pdn.tcl \
                       flow/tbu_top/stacks.tcl \
                       flow/tbu_top/layer_rc.tcl

TOP_PLACE_INPUTS = $(TOP_SETTINGS) \
                   $(TOP_RESULTS)/2_floorplan.odb \
                   $(TOP_RESULTS)/2_floorplan.sdc \
                   flow/scripts/scan_stitch.tcl \
                   flow/tbu_top/pins.tcl \
                   flow/tbu_top/repair.tcl \
                   flow/tbu_top/scan.tcl

TOP_CTS_INPUTS = $(TOP_SETTINGS) \
                 $(TOP_RESULTS)/3_place.odb \
                 $(TOP_INSERTION) \
                 constraints/tbu_top.sdc \
                 flow/tbu_top/clock_roots.tcl \
                 flow/tbu_top/clock_skew.tcl \
                 flow/tbu_top/route_layers.tcl \
                 flow/tbu_top/post_cts.tcl

TOP_GRT_INPUTS = $(TOP_SETTINGS) \
                 $(TOP_RESULTS)/4_cts.odb \
                 flow/tbu_top/clock_skew.tcl \
                 flow/tbu_top/route_layers.tcl \
                 flow/tbu_top/post_global_route.tcl

TOP_ROUTE_INPUTS = $(TOP_SETTINGS) \
                   $(TOP_RESULTS)/5_1_grt.odb

TOP_FINAL_INPUTS = $(TOP_SETTINGS) \
                   $(TOP_RESULTS)/5_route.odb \
                   $(TOP_SLICE_GDS) \
                   flow/tbu_top/pre_final_report.tcl

# A stamp is rewritten only when the hashes differ, so its date moves only
# with the content of the inputs. The second argument is the section title
# of both settings files at which the stage's own settings end.
top_section = awk -v stop='$(1)' \
  'stop != "" && $$0 == "\# " stop {exit} {line[++n] = $$0} \
   END {while (n > 0 && (line[n] == "" || line[n] ~ /^\# -+$$/)) n--; for (i = 1; i <= n; i++) print line[i]}'

define top_stamp
	@mkdir -p $(TOP_STAMPS)
	@for file in $(1); do \
	  case " $(TOP_SETTINGS) " in \
	    *" $$file "*) printf '%s  %s\n' "$$($(call top_section,$(2)) $$file | sha256sum | cut -c1-64)" $$file ;; \
	    *) sha256sum $$file ;; \
	  esac; \
	done > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final FORCE
FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(TOP_STAMPS)/synth.sha256: $(TOP_ABSTRACT_VIEWS) FORCE
	$(call top_stamp,$(TOP_SYNTH_INPUTS),Clock tree)

$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth.sha256
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE_SYNTH)' do-yosys-canonicalize do-yosys do-1_synth

top-synth: $(TOP_RESULTS)/1_synth.odb

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The constraints are copied in afresh, so that editing them needs no new
# synthesis.
$(TOP_STAMPS)/floorplan.sha256: $(TOP_RESULTS)/1_synth.odb FORCE
	$(call top_stamp,$(TOP_FLOORPLAN_INPUTS),Clock tree)

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.sha256
	cp constraints/tbu_top.sdc $(TOP_RESULTS)/1_synth.sdc
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' do-floorplan

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

$(TOP_STAMPS)/place.sha256: $(TOP_RESULTS)/2_floorplan.odb FORCE
	$(call top_stamp,$(TOP_PLACE_INPUTS),Clock tree)

$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/place.sha256
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' do-place

top-place: $(TOP_RESULTS)/3_place.odb

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

TOP_CTS_INPUTS += flow/tbu_top/clock_balance.tcl

$(TOP_STAMPS)/cts.sha256: $(TOP_RESULTS)/3_place.odb FORCE
	$(call top_stamp,$(TOP_CTS_INPUTS),Routing)

$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts.sha256
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' do-cts

top-cts: $(TOP_RESULTS)/4_cts.odb

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

TOP_GRT_INPUTS += flow/tbu_top/pre_global_route.tcl \
                  flow/tbu_top/clock_balance.tcl

$(TOP_STAMPS)/grt.sha256: $(TOP_RESULTS)/4_cts.odb FORCE
	$(call top_stamp,$(TOP_GRT_INPUTS),Finishing)

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_STAMPS)/grt.sha256
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' do-5_1_grt

top-grt: $(TOP_RESULTS)/5_1_grt.odb

# Detailed routing takes most of the top's run time and runs on more
# threads than the other stages. Its result depends on the thread count.
TOP_ROUTE_THREADS = 12

$(TOP_STAMPS)/route.sha256: $(TOP_RESULTS)/5_1_grt.odb FORCE
	$(call top_stamp,$(TOP_ROUTE_INPUTS),Finishing)

$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/route.sha256
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_THREADS) DONT_USE_CELLS='$(TOP_DONT_USE)' do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

top-route: $(TOP_RESULTS)/5_route.odb

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

$(TOP_STAMPS)/final.sha256: $(TOP_RESULTS)/5_route.odb FORCE
	$(call top_stamp,$(TOP_FINAL_INPUTS))

$(TOP_RESULTS)/6_final.gds: $(TOP_STAMPS)/final.sha256
	$(TOP_ORFS) DONT_USE_CELLS='$(TOP_DONT_USE)' do-finish do-gds

top-final: $(TOP_RESULTS)/6_final.gds

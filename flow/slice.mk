# ============================================================================
# slice.mk    Slice stages from synthesis to GDS
# ============================================================================
# Included by the root Makefile and run from the project root. Each stage
# keeps a SHA-256 list of its inputs and runs again only when that list
# changes, whatever the file dates say. Of this file and config.mk, a stage
# hashes only the sections up to those of the next stage, so that settings
# added for a later stage leave it alone.

FLOW_HOME    ?= /opt/orfs/flow

SLICE_WORK    = build/tbu_slice
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/tbu_slice/base
SLICE_STAMPS  = $(SLICE_WORK)/stamps
SLICE_PLACED  = $(SLICE_RESULTS)/3_place.odb

# The platform sets DONT_USE_CELLS itself, so only make's command line can
# add DFFHQx4, which has no scan twin.
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=flow/tbu_slice/config.mk \
             WORK_HOME=$(SLICE_WORK) \
             NUM_CORES=8 \
             DONT_USE_CELLS='$(SLICE_DONT_USE)'

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
SLICE_SETTINGS = flow/slice.mk flow/tbu_slice/config.mk

SLICE_SYNTH_INPUTS = $(SLICE_SETTINGS) \
                     $(sort $(wildcard rtl/common/*.sv rtl/slice/*.sv))

SLICE_FLOORPLAN_INPUTS = $(SLICE_SETTINGS) \
                         $(SLICE_RESULTS)/1_synth.odb \
                         constraints/tbu_slice.sdc \
                         flow/scripts/scan_swap.tcl \
                         flow/tbu_slice/outline.tcl \
                         flow/tbu_slice/floorplan.tcl \
                         flow/tbu_slice/macros.tcl \
                         flow/tbu_slice/taps.tcl \
                         flow/tbu_slice/pdn.tcl

SLICE_PLACE_INPUTS = $(SLICE_SETTINGS) \
                     $(SLICE_RESULTS)/2_floorplan.odb \
                     $(SLICE_RESULTS)/2_floorplan.sdc \
                     flow/scripts/scan_stitch.tcl \
                     flow/tbu_slice/bank_regions.tcl \
                     flow/tbu_slice/global_place.tcl

# A stamp is rewritten only when the hashes differ, so its date moves only
# with the content of the inputs. The second argument is the section title
# of both settings files at which the stage's own settings end.
slice_section = awk -v stop='$(1)' \
  'stop != "" && $$0 == "\# " stop {exit} {line[++n] = $$0} \
   END {while (n > 0 && (line[n] == "" || line[n] ~ /^\# -+$$/)) n--; for (i = 1; i <= n; i++) print line[i]}'

define slice_stamp
	@mkdir -p $(SLICE_STAMPS)
	@for file in $(1); do \
	  case " $(SLICE_SETTINGS) " in \
	    *" $$file "*) printf '%s  %s\n' "$$($(call slice_section,$(2)) $$file | sha256sum | cut -c1-64)" $$file ;; \
	    *) sha256sum $$file ;; \
	  esac; \
	done > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: slice-synth slice-floorplan slice-place FORCE
FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(SLICE_STAMPS)/synth.sha256: FORCE
	$(call slice_stamp,$(SLICE_SYNTH_INPUTS),Clock tree)

$(SLICE_RESULTS)/1_synth.odb: $(SLICE_STAMPS)/synth.sha256
	$(SLICE_ORFS) do-yosys-canonicalize do-yosys do-1_synth

slice-synth: $(SLICE_RESULTS)/1_synth.odb

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The constraints are copied in afresh, so that editing them needs no new
# synthesis.
$(SLICE_STAMPS)/floorplan.sha256: $(SLICE_RESULTS)/1_synth.odb FORCE
	$(call slice_stamp,$(SLICE_FLOORPLAN_INPUTS),Clock tree)

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_STAMPS)/floorplan.sha256
	cp constraints/tbu_slice.sdc $(SLICE_RESULTS)/1_synth.sdc
	$(SLICE_ORFS) do-floorplan

slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
$(SLICE_STAMPS)/place.sha256: $(SLICE_RESULTS)/2_floorplan.odb FORCE
	$(call slice_stamp,$(SLICE_PLACE_INPUTS),Clock tree)

# Placement ends with the flow's setup repair on placement parasitics, and
# its result stands as the placed database.
$(SLICE_PLACED): $(SLICE_STAMPS)/place.sha256
	$(SLICE_ORFS) do-place
	$(SLICE_ORFS) do-3_6_place_repair_timing
	cp $(SLICE_RESULTS)/3_6_place_repair_timing.odb $(SLICE_PLACED)

slice-place: $(SLICE_PLACED)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
SLICE_CTS_INPUTS = $(SLICE_SETTINGS) \
                   $(SLICE_PLACED) \
                   $(SLICE_RESULTS)/3_place.sdc \
                   constraints/tbu_slice.sdc \
                   flow/tbu_slice/clock_prepare.tcl \
                   flow/tbu_slice/clock_repair.tcl \
                   flow/tbu_slice/slice_timing.tcl

.PHONY: slice-cts slice-grt slice-route slice-final

$(SLICE_STAMPS)/cts.sha256: $(SLICE_PLACED) FORCE
	$(call slice_stamp,$(SLICE_CTS_INPUTS),Global routing)

$(SLICE_RESULTS)/4_cts.odb: $(SLICE_STAMPS)/cts.sha256
	$(SLICE_ORFS) do-cts

slice-cts: $(SLICE_RESULTS)/4_cts.odb

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# Global route is a stage of its own, so that a run can be judged there
# before detailed routing.
SLICE_GRT_INPUTS = $(SLICE_SETTINGS) \
                   $(SLICE_RESULTS)/4_cts.odb \
                   $(SLICE_RESULTS)/4_cts.sdc \
                   flow/tbu_slice/route_hold.tcl \
                   flow/tbu_slice/route_release.tcl \
                   flow/tbu_slice/slice_timing.tcl

$(SLICE_STAMPS)/grt.sha256: $(SLICE_RESULTS)/4_cts.odb FORCE
	$(call slice_stamp,$(SLICE_GRT_INPUTS),Detailed routing)

$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE_STAMPS)/grt.sha256
	$(SLICE_ORFS) do-5_1_grt

slice-grt: $(SLICE_RESULTS)/5_1_grt.odb

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
SLICE_ROUTE_INPUTS = $(SLICE_SETTINGS) \
                     $(SLICE_RESULTS)/5_1_grt.odb \
                     $(SLICE_RESULTS)/5_1_grt.sdc \
                     flow/tbu_slice/route_prepare.tcl

$(SLICE_STAMPS)/route.sha256: $(SLICE_RESULTS)/5_1_grt.odb FORCE
	$(call slice_stamp,$(SLICE_ROUTE_INPUTS),Final report)

$(SLICE_RESULTS)/5_route.odb: $(SLICE_STAMPS)/route.sha256
	$(SLICE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The reserved M6 tracks are counted on the saved database, so that a
# fault of the count never costs the routing.
slice-route: $(SLICE_RESULTS)/5_route.odb
	RESERVED_TRACKS_DB=$< openroad -no_init -threads 1 -exit flow/tbu_slice/reserved_tracks.tcl

# ----------------------------------------------------------------------------
# Final report and GDS
# ----------------------------------------------------------------------------
SLICE_FINAL_INPUTS = $(SLICE_SETTINGS) \
                     $(SLICE_RESULTS)/5_route.odb \
                     $(SLICE_RESULTS)/5_route.sdc \
                     flow/tbu_slice/final_report.tcl \
                     flow/tbu_slice/slice_timing.tcl

$(SLICE_STAMPS)/final.sha256: $(SLICE_RESULTS)/5_route.odb FORCE
	$(call slice_stamp,$(SLICE_FINAL_INPUTS))

$(SLICE_RESULTS)/6_final.gds: $(SLICE_STAMPS)/final.sha256
	$(SLICE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(SLICE_ORFS) do-gds

slice-final: $(SLICE_RESULTS)/6_final.gds

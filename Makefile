# ============================================================================
# Makefile    Lempa-TBU build, checks and placed views
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
export TMPDIR := /tmp

SIGNOFF_OUT     = build/signoff
SIGNOFF_THREADS = 8

.PHONY: all ci lock bench early floorplan-check top-floorplan-check pictures model clean

all: slice-place top-place

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------

include flow/slice.mk
include flow/views.mk
include flow/top.mk
include model/model.mk

# ----------------------------------------------------------------------------
# Checks of every landing
# ----------------------------------------------------------------------------

lock:
	signoff lock

# The slice is tested where it stands, through the top's testbench.
bench:
	signoff run signoff/tbu_top.toml --only lock,design,bench,mutants -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/tbu_top.bench
	signoff run signoff/tbu_slice.toml --only lock,design,bench -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/tbu_slice.bench

# The slice is judged on its placed database, the top on its synthesized
# netlist, since CI does not place the top.
early: slice-place top-synth
	signoff run signoff/tbu_slice.toml --early $(SLICE_PLACED)
	signoff run signoff/tbu_top.toml --early $(TOP_RESULTS)/1_2_yosys.v

floorplan-check: slice-place
	openroad -no_init -exit flow/check_slice_floorplan.tcl

top-floorplan-check: top-place
	openroad -no_init -exit flow/check_top_floorplan.tcl

# Layout pictures of both placed levels, committed under runs/
pictures: slice-place top-place
	LAYOUT_DB=$(SLICE_PLACED) LAYOUT_TSV=build/tbu_slice/placed.tsv openroad -no_init -exit flow/layout_dump.tcl
	LAYOUT_TSV=build/tbu_slice/placed.tsv LAYOUT_PNG=runs/tbu_slice_placed.png LAYOUT_WIDTH=800 klayout -zz -r flow/layout_picture.py
	LAYOUT_DB=$(TOP_RESULTS)/3_place.odb LAYOUT_TSV=build/tbu_top/placed.tsv openroad -no_init -exit flow/layout_dump.tcl
	LAYOUT_TSV=build/tbu_top/placed.tsv LAYOUT_PNG=runs/tbu_top_placed.png LAYOUT_WIDTH=1400 klayout -zz -r flow/layout_picture.py

ci: lock bench early floorplan-check

clean:
	rm -rf build/*

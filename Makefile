# lakeshore-gse build, checks and sign-off
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_THREADS ?= 4
CI_DIR := build/ci

.PHONY: all pictures slvt slvt-check-test ci function mutants mutants-tile mutants-top latency lanes16 early early-tile early-top model signoff clean

all: tile-place top-place

include flow/flow.mk
include flow/route.mk

# FUNCTION CHECKS
# Lock, design description and every bench run of both levels.
function:
	$(SIGNOFF) run signoff/gse_tile.toml --only lock,design,bench -j $(SIGNOFF_THREADS) --out $(CI_DIR)/gse_tile-function
	$(SIGNOFF) run signoff/lakeshore_gse.toml --only lock,design,bench -j $(SIGNOFF_THREADS) --out $(CI_DIR)/lakeshore_gse-function

# Mutants of both benches, each level on its own so that make -j runs them side by side.
mutants: mutants-tile mutants-top
mutants-tile:
	$(SIGNOFF) run signoff/gse_tile.toml --only mutants -j $(SIGNOFF_THREADS) --out $(CI_DIR)/gse_tile-mutants
mutants-top:
	$(SIGNOFF) run signoff/lakeshore_gse.toml --only mutants -j $(SIGNOFF_THREADS) --out $(CI_DIR)/lakeshore_gse-mutants

# Tile-to-tile latency over all 64 pairs, and the tile bench at 16 lanes.
latency:
	scripts/latency_check.sh

lanes16:
	scripts/lanes16_check.sh

# CONSTRAINTS BEFORE ROUTING
# The placed tile and the top's synthesised netlist against their limits.
early: early-tile early-top
early-tile: $(TILE_DIR)/place_global.odb
	$(SIGNOFF) run signoff/gse_tile.toml --early $(TILE_DIR)/place_global.odb -j $(SIGNOFF_THREADS) --out $(CI_DIR)/gse_tile-early
early-top: $(TOP_DIR)/synth.v
	$(SIGNOFF) run signoff/lakeshore_gse.toml --early $(TOP_DIR)/synth.v -j $(SIGNOFF_THREADS) --out $(CI_DIR)/lakeshore_gse-early

# SLVT SHARE
# Each level's and the cluster's share of SLVT cells on the placed databases;
# slvt-check-test shows the check failing with a limit below the measured share.
SLVT_SHARE = $(OPENROAD) -python -exit scripts/slvt_share.py $(TILE_DIR)/place_detail.odb $(TOP_DIR)/place_detail.odb
slvt: $(TILE_DIR)/place_detail.odb $(TOP_DIR)/place_detail.odb
	$(SLVT_SHARE) 28
slvt-check-test: $(TILE_DIR)/place_detail.odb $(TOP_DIR)/place_detail.odb
	@if $(SLVT_SHARE) 0.01; then echo "slvt_share.py passed a share above its limit"; exit 1; else echo "rejected as expected"; fi

# LAYOUT PICTURES
# Placed instances coloured by unit, committed under runs/.
pictures: runs/tile-placed.png runs/top-placed.png
runs/tile-placed.png: $(TILE_DIR)/place_detail.odb scripts/picture_boxes.py scripts/picture_draw.py
	$(OPENROAD) -python -exit scripts/picture_boxes.py gse_tile $< $(TILE_DIR)/picture.boxes > $(TILE_DIR)/picture.log 2>&1
	klayout -zz -rd boxes=$(TILE_DIR)/picture.boxes -rd png=$@ -rd width_px=1600 -rd height_px=840 -r scripts/picture_draw.py
runs/top-placed.png: $(TOP_DIR)/place_detail.odb scripts/picture_boxes.py scripts/picture_draw.py
	$(OPENROAD) -python -exit scripts/picture_boxes.py lakeshore_gse $< $(TOP_DIR)/picture.boxes > $(TOP_DIR)/picture.log 2>&1
	klayout -zz -rd boxes=$(TOP_DIR)/picture.boxes -rd png=$@ -rd width_px=2400 -rd height_px=880 -r scripts/picture_draw.py

# MODELS
# Murphi models of the message network and the home queue insert pipeline, outside CI.
model:
	scripts/run_models.sh

# CONTINUOUS INTEGRATION
ci: function mutants latency tile-place-global tile-check floorplan-check-test early

clean:
	rm -rf build/*

# ==================================================================
# Makefile
# Parrot-RBF build, test and sign-off targets
# ==================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
PYTHON       ?= python3
SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 8

.DEFAULT_GOAL := test
.DELETE_ON_ERROR:

# The top is synthesized and placed against the routed tile's views, so
# the tile's slow Liberty is a prerequisite of the top's synthesis.
TILE_LIB ?= build/tile/views/rbf_tile_SS.lib

include tools/tools.mk
include flow/top/top.mk
include scripts/checks.mk

# ------------------------------------------------------------------
# Tests
# ------------------------------------------------------------------

.PHONY: test model-test bench vectors designs

test: model-test bench

model-test:
	$(PYTHON) model/test_model.py

bench:
	$(PYTHON) tb/run.py

vectors:
	$(PYTHON) tb/gen/make_vectors.py

designs:
	$(PYTHON) signoff/designs/make_designs.py
	git diff --exit-code -- signoff/designs

# ------------------------------------------------------------------
# Sign-off, early and quick checks
# ------------------------------------------------------------------

LEVELS = rbf_tile rbf_top

.PHONY: signoff-quick early-tile early-top signoff signoff-tile signoff-top

signoff-quick: designs
	for level in $(LEVELS); do \
	    $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage \
	        --out build/signoff/quick-$$level || exit 1; \
	done

early-tile: $(TILE_DIR)/3_place.def
	$(SIGNOFF) run signoff/rbf_tile.toml -j $(SIGNOFF_JOBS) --early $< --out build/signoff/early-rbf_tile

early-top: views-tile $(TOP_DIR)/3_place.def
	$(SIGNOFF) run signoff/rbf_top.toml -j $(SIGNOFF_JOBS) --early $(TOP_DIR)/3_place.def --out build/signoff/early-rbf_top

# The top's run takes the tile's report as the evidence for its level,
# so the tile runs first, on the same views.
signoff-tile: tile
	$(SIGNOFF) run signoff/rbf_tile.toml -j $(SIGNOFF_JOBS)

signoff-top: signoff-tile top views-top
	$(SIGNOFF) run signoff/rbf_top.toml -j $(SIGNOFF_JOBS)

signoff: signoff-top
	$(MAKE) -k own-checks vt-mix-tile vt-mix-top check-floorplan-tile check-floorplan-top check-floorplan-bad-top

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

HANDOFF = build/handoff

.PHONY: handoff

handoff: tile top views-top
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/rbf_tile $(HANDOFF)/rbf_top
	cp $(TILE_DIR)/final/rbf_tile.gds $(TILE_DIR)/final/rbf_tile.v $(TILE_DIR)/final/rbf_tile.spef \
	    $(TILE_DIR)/views/rbf_tile.lef $(TILE_DIR)/views/rbf_tile_*.lib constraints/rbf_tile.sdc $(HANDOFF)/rbf_tile/
	cp $(TOP_DIR)/final/rbf_top.gds $(TOP_DIR)/final/rbf_top.v $(TOP_DIR)/final/rbf_top.spef \
	    $(TOP_DIR)/views/rbf_top.lef $(TOP_DIR)/views/rbf_top_*.lib constraints/rbf_top.sdc $(HANDOFF)/rbf_top/
	ls -l $(HANDOFF)/*

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

.PHONY: ci

ci: signoff-quick place-tile check-floorplan-tile equivalence-tile equivalence-tile-placed early-tile early-top check-floorplan-top check-floorplan-bad-top

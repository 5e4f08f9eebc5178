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

early-top: $(TOP_DIR)/3_place.def
	$(SIGNOFF) run signoff/rbf_top.toml -j $(SIGNOFF_JOBS) --early $< --out build/signoff/early-rbf_top

signoff-tile:
	$(SIGNOFF) run signoff/rbf_tile.toml -j $(SIGNOFF_JOBS)

signoff-top:
	$(SIGNOFF) run signoff/rbf_top.toml -j $(SIGNOFF_JOBS)

signoff: signoff-tile signoff-top

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

.PHONY: ci

ci: test signoff-quick place-tile check-floorplan-tile eqcheck-tile early-tile early-top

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
include scripts/synchronizers.mk
include scripts/half_cycle.mk
include scripts/metastability.mk
include scripts/grade.mk
include tb/gen/vectors.mk

# ------------------------------------------------------------------
# Tests
# ------------------------------------------------------------------

.PHONY: test model-test bench history history-bad tile-reset gate-reset gate-reset-bad vectors designs mutant-proofs

test: model-test bench line-hold history

model-test:
	$(PYTHON) model/test_model.py

bench:
	$(PYTHON) tb/run.py

# The top's bench on its own case of a line command pushed inside a
# line-start hold, at both grades, and on a copy of the RTL that loads
# C from the armed bank at the line start, which must fail
.PHONY: line-hold line-hold-bad

line-hold:
	$(PYTHON) tests/cases/line_hold/run.py --out build/line_hold $(LINE_HOLD_PERIODS)

line-hold-bad:
	$(PYTHON) tests/cases/line_hold/run.py --bad --out build/line_hold_bad $(LINE_HOLD_PERIODS)

# The element history's unit bench and proof, and the same on broken
# copies, each of which must fail
history:
	$(PYTHON) tests/cases/history/run.py --out build/history

history-bad:
	$(PYTHON) tests/cases/history/run.py --bad --out build/history-bad

# Every clock gate of the tile, and every gate of the top whose flops
# take the reset, opens in reset, proved on the RTL; the top's other
# gates are proved data only. The check must fail on a tile copy whose
# history gates leave the reset out, and on a top copy whose sequencer
# entry fields and FIFO entries take a reset that their gates leave out.
gate-reset:
	$(PYTHON) scripts/gate_reset_check.py --out build/checks/gate_reset

gate-reset-bad:
	$(PYTHON) scripts/gate_reset_check.py --mutant --out build/checks/gate_reset_bad

# The tile's bench must fail on a read enable kept through reset, a
# mutant that the top's bench cannot see
tile-reset:
	$(PYTHON) tests/cases/tile_reset/run.py --out build/tile_reset

vectors:
	$(PYTHON) tb/gen/make_vectors.py

designs:
	$(PYTHON) signoff/designs/make_designs.py
	git diff --exit-code -- signoff/designs

# Formal proofs that tile mutants the benches cannot reach are equal at
# the tile's pins, each beside a variant that must be told apart
mutant-proofs:
	$(PYTHON) tests/cases/mutant_proof/prove.py --out build/mutant_proof --jobs 3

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

# Both levels are signed off, then the own checks run on the same build.
# The flat grade timing reads what flat-timing wrote, the bad copies of
# the grade's tables and vectors read what the grade checks wrote, and
# the synchronizers' MTBF reads the metastability fit, so these run once
# the rest is done.
signoff: signoff-top
	@status=0; \
	$(MAKE) -k own-checks line-hold reset-mutant vt-mix-tile vt-mix-top vt-mix-routed-tile vt-mix-routed-top vt-mix-routed-bad \
	    check-floorplan-tile check-floorplan-top check-floorplan-bad-top check-floorplan-bad-tile \
	    mutant-proofs gate-reset gate-reset-bad cell-classes-top hold-breakdown-top hold-breakdown-bad hold-breakdown-over \
	    hold-cells-setup-top hold-cells-setup-bad tile-area tile-area-bad power-sources power-sources-bad \
	    grade-bench grade-cases grade-cases-bad grade-timing-tile grade-timing-top \
	    metastability metastability-bad half-cycle half-cycle-bad || status=1; \
	$(MAKE) -k grade-timing-flat grade-summary-bad grade-bench-bad synchronizers synchronizers-bad || status=1; \
	exit $$status

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

HANDOFF          = build/handoff
HANDOFF_WORK     = build/handoff-work
HANDOFF_RUN     ?= unrecorded
HANDOFF_THREADS ?= 2
HANDOFF_TIMER    = openroad -threads $(HANDOFF_THREADS) -no_splash -exit
HANDOFF_LAYOUT   = klayout -b
HANDOFF_CORNERS  = slow:SS fast:FF typical:TT

# Modes of each level's written constraints. The tile's func mode
# leaves scan_en free, so it has no capture mode of its own.
HANDOFF_MODES    = rbf_tile:func rbf_tile:shift rbf_top:func rbf_top:shift rbf_top:capture

# The top's sessions read the memory's copy of the abstract and the
# tile's views, the build's for writing and the hand-off's for reading.
HANDOFF_TOP_ENV  = RAM_LEF=$(RAM_LEF) TILE_LEF=$(TILE_LEF) TILE_LIB=$(TILE_LIB) \
                   TILE_LIB_FAST=$(TILE_LIB_FAST) TILE_LIB_TYPICAL=$(TILE_LIB_TYPICAL)
HANDOFF_READ_ENV = RAM_LEF=$(RAM_LEF) TILE_LEF=$(HANDOFF)/rbf_tile/rbf_tile.lef \
                   TILE_LIB=$(HANDOFF)/rbf_tile/rbf_tile_SS.lib TILE_LIB_FAST=$(HANDOFF)/rbf_tile/rbf_tile_FF.lib \
                   TILE_LIB_TYPICAL=$(HANDOFF)/rbf_tile/rbf_tile_TT.lib

.PHONY: handoff handoff-readback

# Written constraints of every mode, the netlist with supply pins and
# the spare cell list of level $(1), from its final folder $(2), with
# the environment $(3)
define handoff_level
	for mode in $(patsubst $(1):%,%,$(filter $(1):%,$(HANDOFF_MODES))); do \
	    DESIGN=$(1) MODE=$$mode SDC=constraints/$(1).sdc DEF=$(2)/$(1).def SPEF=$(2)/$(1).spef \
	        OUT=$(HANDOFF)/$(1) WORK=$(HANDOFF_WORK)/views $(3) $(HANDOFF_TIMER) flow/handoff/constraints.tcl \
	        > $(HANDOFF_WORK)/views/$(1)_$$mode.log 2>&1 || { tail -20 $(HANDOFF_WORK)/views/$(1)_$$mode.log; exit 1; }; \
	    grep '^constraints:' $(HANDOFF_WORK)/views/$(1)_$$mode.log; \
	done
	DESIGN=$(1) DEF=$(2)/$(1).def NETLIST=$(HANDOFF)/$(1)/$(1)_supply.v $(3) $(HANDOFF_TIMER) flow/handoff/supply_netlist.tcl \
	    > $(HANDOFF_WORK)/views/$(1)_supply.log 2>&1 || { tail -20 $(HANDOFF_WORK)/views/$(1)_supply.log; exit 1; }
	$(PYTHON) scripts/spare_list.py --def $(2)/$(1).def --settings flow/$(subst rbf_,,$(1))/settings.tcl \
	    --output $(HANDOFF)/$(1)/$(1)_spares.txt
endef

handoff: tile top views-top
	rm -rf $(HANDOFF) $(HANDOFF_WORK)/views
	mkdir -p $(HANDOFF)/rbf_tile $(HANDOFF)/rbf_top $(HANDOFF_WORK)/views
	cp $(TILE_FINAL)/rbf_tile.gds $(TILE_FINAL)/rbf_tile.v $(TILE_FINAL)/rbf_tile.spef \
	    $(TILE_DIR)/views/rbf_tile.lef $(TILE_VIEWS) constraints/rbf_tile.sdc $(HANDOFF)/rbf_tile/
	cp $(TOP_FINAL)/rbf_top.gds $(TOP_FINAL)/rbf_top.v $(TOP_FINAL)/rbf_top.spef \
	    $(TOP_DIR)/views/rbf_top.lef $(TOP_VIEWS) constraints/rbf_top.sdc $(HANDOFF)/rbf_top/
	$(call handoff_level,rbf_tile,$(TILE_FINAL),)
	$(call handoff_level,rbf_top,$(TOP_FINAL),$(HANDOFF_TOP_ENV))
	$(PYTHON) scripts/handoff_manifest.py --run '$(HANDOFF_RUN)' $(HANDOFF)
	cat $(HANDOFF)/manifest.rst

# ------------------------------------------------------------------
# Hand-off read back
# ------------------------------------------------------------------

# The sign-off reports whose slacks stand beside the read-back ones
HANDOFF_SIGNOFF_TILE ?= build/signoff/rbf_tile/report.json
HANDOFF_SIGNOFF_TOP  ?= build/signoff/rbf_top/report.json
HANDOFF_READBACK      = $(HANDOFF_WORK)/readback
HANDOFF_FIGURES       = $(HANDOFF_READBACK)/figures.tsv

# Read-back session of level $(1) into log $(2), with the environment $(3)
handoff_read = DESIGN=$(1) FIGURES=$(HANDOFF_FIGURES) WORK=$(HANDOFF_READBACK) $(3) $(HANDOFF_TIMER) flow/handoff/readback.tcl \
    > $(HANDOFF_READBACK)/$(2).log 2>&1 || { grep -E '^readback|^Error' $(HANDOFF_READBACK)/$(2).log; exit 1; }; \
    grep -E '^readback: (rbf|.* times )' $(HANDOFF_READBACK)/$(2).log

handoff-readback:
	@test -s $(HANDOFF)/manifest.rst || { echo "handoff-readback: no hand-off in $(HANDOFF), run make handoff first"; exit 1; }
	rm -rf $(HANDOFF_READBACK)
	mkdir -p $(HANDOFF_READBACK)

	$(HANDOFF_LAYOUT) -r flow/handoff/layout_readback.py -rd design=rbf_tile \
	    -rd gds=$(HANDOFF)/rbf_tile/rbf_tile.gds -rd lef=$(HANDOFF)/rbf_tile/rbf_tile.lef
	$(HANDOFF_LAYOUT) -r flow/handoff/layout_readback.py -rd design=rbf_top -rd empty=fakeregfile_128x64 \
	    -rd gds=$(HANDOFF)/rbf_top/rbf_top.gds -rd lef=$(HANDOFF)/rbf_top/rbf_top.lef

	for level in rbf_tile rbf_top; do \
	    for pair in $(HANDOFF_CORNERS); do \
	        corner=$${pair%%:*}; suffix=$${pair##*:}; dir=$(HANDOFF)/$$level; \
	        $(call handoff_read,$$level,$${level}_$$suffix,VIEW=timing CORNERS=$$corner LEF=$$dir/$$level.lef \
	            LIB=$$dir/$${level}_$$suffix.lib SDC=$$dir/$${level}_$${suffix}_func.sdc); \
	    done; \
	done

	for pair in $(HANDOFF_MODES); do \
	    level=$${pair%%:*}; mode=$${pair##*:}; dir=$(HANDOFF)/$$level; \
	    $(call handoff_read,$$level,$${level}_$$mode,VIEW=netlist MODE=$$mode NETLIST=$$dir/$$level.v \
	        SPEF=$$dir/$$level.spef SDC=$$dir/$${level}_$$mode.sdc $(HANDOFF_READ_ENV)); \
	done

	for level in rbf_tile rbf_top; do \
	    dir=$(HANDOFF)/$$level; \
	    $(call handoff_read,$$level,$${level}_supply,VIEW=netlist MODE=func NETLIST=$$dir/$${level}_supply.v \
	        SPEF=$$dir/$$level.spef SDC=$$dir/$${level}_func.sdc $(HANDOFF_READ_ENV)); \
	done

	# A copy of the top's SS constraints with smp_valid renamed must be refused.
	sed 's/{smp_valid}/{smp_valid_renamed}/' $(HANDOFF)/rbf_top/rbf_top_SS_func.sdc > $(HANDOFF_READBACK)/renamed_port.sdc
	! DESIGN=rbf_top VIEW=timing CORNERS=slow LEF=$(HANDOFF)/rbf_top/rbf_top.lef LIB=$(HANDOFF)/rbf_top/rbf_top_SS.lib \
	    SDC=$(HANDOFF_READBACK)/renamed_port.sdc FIGURES=$(HANDOFF_READBACK)/renamed_port.tsv WORK=$(HANDOFF_READBACK) \
	    $(HANDOFF_TIMER) flow/handoff/readback.tcl > $(HANDOFF_READBACK)/renamed_port.log 2>&1
	grep "^readback: FAIL constraints renamed_port.sdc: .*port 'smp_valid_renamed' not found" $(HANDOFF_READBACK)/renamed_port.log

	$(PYTHON) scripts/handoff_timing.py $(HANDOFF_FIGURES) --output $(HANDOFF_READBACK)/timing.txt \
	    --signoff rbf_tile $(HANDOFF_SIGNOFF_TILE) --signoff rbf_top $(HANDOFF_SIGNOFF_TOP)

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

.PHONY: ci

ci: bench-4state history-bad vectors-check vectors-check-bad line-hold-check line-hold-bad tile-reset gate-reset gate-reset-bad reset-mutant signoff-quick place-tile check-floorplan-tile check-floorplan-bad-tile equivalence-tile equivalence-tile-placed early-tile early-top check-floorplan-top check-floorplan-bad-top tile-area-bad power-sources power-sources-bad

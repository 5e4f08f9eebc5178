# ==================================================================
# eco.mk
# Release 1.3 ECO on the routed top
# ==================================================================
#
# Included from the repository's Makefile after flow/top/top.mk and
# scripts/checks.mk. The sources stay as they are: the patches in eco/
# go onto a copy in $(ECO_SRC), in the order of their names, and the
# ECO starts from the routed top database of the same build.

ECO_SRC     = $(ECO_DIR)/src
ECO_TOP     = $(ECO_DIR)/top
ECO_FINAL   = $(ECO_TOP)/final
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPIED  = rtl model tb scripts
ECO_INPUTS  = $(shell find $(ECO_COPIED) signoff/designs/make_designs.py -type f -not -path 'tb/vectors/*' -not -path '*/__pycache__/*')

# ------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------

.PHONY: eco-source eco-bench
eco-source: $(ECO_DESIGN)

# The copy's vectors and design descriptions are written afresh from
# its own model and run list.
$(ECO_DESIGN): $(ECO_PATCHES) $(ECO_INPUTS) scripts/eco_design.py
	@test -n "$(ECO_PATCHES)" || (echo "eco-source: no patch in eco/"; exit 1)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/signoff/designs
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	cp signoff/designs/make_designs.py $(ECO_SRC)/signoff/designs/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(ECO_SRC) && $(PYTHON) tb/gen/make_vectors.py > vectors.log && $(PYTHON) signoff/designs/make_designs.py
	$(PYTHON) scripts/eco_design.py --copy $(ECO_SRC) --design $(ECO_DESIGN) --files $(ECO_FILES)

# The design description's rule writes the file list beside it.
$(ECO_FILES): $(ECO_DESIGN)
	@test -s $@ || (echo "$@ is missing: the patched copy's rule writes it"; exit 1)

# The copy's model test and every bench run, from the copy's root
eco-bench: $(ECO_DESIGN)
	cd $(ECO_SRC) && $(PYTHON) model/test_model.py && $(PYTHON) tb/run.py

# ------------------------------------------------------------------
# ECO on the routed top
# ------------------------------------------------------------------

ECO_STAGE_ENV = $(TOP_STAGE_ENV) BUILD_DIR=$(ECO_TOP) START_DB=$(TOP_DIR)/6_eco.odb
ECO_TIMING    = $(foreach mode,func shift,$(foreach corner,slow fast,$(ECO_TOP)/reports/timing/$(mode)_$(corner).summary.txt))
ECO_VIEWS     = $(foreach corner,SS FF TT,$(ECO_TOP)/views/rbf_top_$(corner).lib)

.PHONY: eco-top views-eco
eco-top:   $(ECO_FINAL)/rbf_top.gds $(ECO_TIMING) $(ECO_TOP)/reports/ir.txt $(ECO_FINAL)/rbf_top.png
views-eco: $(ECO_VIEWS) $(ECO_TOP)/views/rbf_top.lef

$(ECO_FINAL)/rbf_top.def $(ECO_TIMING) $(ECO_TOP)/reports/ir.txt $(ECO_VIEWS) \
$(ECO_FINAL)/rbf_top.png: TOOL_THREADS = $(TOP_THREADS)

# The scan and bump reports of the base top serve the checks of the
# ECO'd one, whose chains and grid are the same.
$(ECO_FINAL)/rbf_top.def: $(TOP_FINAL)/rbf_top.def flow/eco/tile_mask.tcl flow/eco/settings.tcl $(TOP_STAGE_DEPS)
	@mkdir -p $(ECO_TOP)/reports $(ECO_TOP)/macro
	cp $(TOP_DIR)/reports/scan_chains.txt $(TOP_DIR)/reports/bump_sites.txt $(ECO_TOP)/reports/
	cp $(RAM_LEF) $(ECO_TOP)/macro/
	$(ECO_STAGE_ENV) $(LAYOUT) flow/eco/tile_mask.tcl > $(ECO_TOP)/6_eco.log 2>&1 || (tail -30 $(ECO_TOP)/6_eco.log; exit 1)
	@grep '^eco:' $(ECO_TOP)/6_eco.log

$(ECO_FINAL)/rbf_top.gds: $(ECO_FINAL)/rbf_top.def $(TILE_GDS)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_DIR)/KLayout/asap7.lyt \
	    --output $(@D)/rbf_top.lyt --lef-files $(LAYOUT_LEFS) $(RAM_LEF) $(TILE_LEF) \
	    --reference-dir $(@D)
	GDS_ALLOW_EMPTY='fakeregfile_128x64' $(KLAYOUT) -zz -rd design_name=rbf_top -rd in_def=$< \
	    -rd in_files="$(CELL_GDS) $(TILE_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(@D)/rbf_top.lyt \
	    -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(ECO_TOP)/6_gds.log 2>&1 || (tail -20 $(ECO_TOP)/6_gds.log; exit 1)
	@! grep -q ERROR $(ECO_TOP)/6_gds.log

$(ECO_TOP)/reports/timing/%.summary.txt: $(ECO_FINAL)/rbf_top.def flow/top/timing.tcl flow/top/clock_sinks.tcl \
                                         flow/top/clock_report.tcl constraints/rbf_top.sdc $(TILE_LIB) $(TILE_LIB_FAST)
	SIGNOFF_MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) \
	    $(ECO_STAGE_ENV) $(LAYOUT) flow/top/timing.tcl > $(ECO_TOP)/timing_$*.log 2>&1 || (tail -30 $(ECO_TOP)/timing_$*.log; exit 1)

$(ECO_TOP)/reports/ir.txt: $(ECO_FINAL)/rbf_top.def flow/top/ir.tcl flow/top/settings.tcl constraints/rbf_top.sdc $(TILE_LIB_TYPICAL)
	TILE_LIB_TYPICAL=$(TILE_LIB_TYPICAL) $(ECO_STAGE_ENV) $(LAYOUT) flow/top/ir.tcl > $(ECO_TOP)/ir.log 2>&1 || (tail -30 $(ECO_TOP)/ir.log; exit 1)
	@cat $@

$(ECO_FINAL)/rbf_top.png: $(ECO_FINAL)/rbf_top.def flow/top/picture.tcl
	DEF=$< PICTURE=$@ TILE_LEF=$(TILE_LEF) RAM_LEF=$(RAM_LEF) $(PICTURE) flow/top/picture.tcl > $(ECO_TOP)/6_picture.log 2>&1
	@test -s $@

# Each corner's view is written in a session of its own.
$(ECO_TOP)/views/rbf_top_%.lib: $(ECO_FINAL)/rbf_top.def flow/top/chip_views.tcl constraints/rbf_top.sdc
	CORNER=$(if $(filter SS,$*),slow,$(if $(filter FF,$*),fast,typical)) $(ECO_STAGE_ENV) TILE_LIB_TYPICAL=$(TILE_LIB_TYPICAL) \
	    $(LAYOUT) flow/top/chip_views.tcl > $(ECO_TOP)/chip_views_$*.log 2>&1 || (tail -30 $(ECO_TOP)/chip_views_$*.log; exit 1)

$(ECO_TOP)/views/rbf_top.lef: $(ECO_TOP)/views/rbf_top_SS.lib

# ------------------------------------------------------------------
# Sign-off and own checks of the ECO'd top
# ------------------------------------------------------------------

.PHONY: signoff-eco signoff-quick-eco eco-checks eco-gate-reset

# Lock, design description and bench of the patched copy, for CI
signoff-quick-eco: $(ECO_DESIGN)
	$(SIGNOFF) run signoff/rbf_top_eco.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/quick-rbf_top_eco

# The tile's report is the evidence for the level below, as it is for
# the base top; make signoff writes it before this runs, so the tile is
# not signed off a second time here.
signoff-eco: eco-top views-eco $(ECO_NETLIST) $(ECO_DESIGN)
	$(SIGNOFF) run signoff/rbf_top_eco.toml -j $(SIGNOFF_JOBS)

# The base top's checks, on the ECO'd database, its patched RTL and
# its routed DEF in place of the placed one, with the copy's reset
# X-check.
eco-checks: eco-top $(ECO_FILES)
	$(MAKE) --no-print-directory -k CHECK_TOP_DIR=$(ECO_TOP) CHECKS_DIR=build/checks-eco CHECK_RTL_LIST=$(ECO_FILES) \
	    RESET_XCHECK=$(ECO_SRC)/scripts/reset_xcheck.py \
	    FLOORPLAN_TOP_DEF=$(ECO_FINAL)/rbf_top.def own-checks check-floorplan-top check-floorplan-bad-top

# Every clock gate of the patched copy, proved as on main's RTL
eco-gate-reset: $(ECO_DESIGN)
	$(PYTHON) scripts/gate_reset_check.py --root $(ECO_SRC) --out build/checks/gate_reset_eco

# ------------------------------------------------------------------
# Reset X-check on the armed-bank gate mutant
# ------------------------------------------------------------------

# The copy's reset X-check must fail on its RTL with the reset left
# out of every armed-bank clock gate. Its line command of mask 0 arms
# no tile, so the unknown banks must reach the outputs in every cycle
# checked. A pass, or a failure of any other kind, fails the target.
ECO_MUTANT_DIR = $(ECO_DIR)/reset_mutant

.PHONY: eco-reset-mutant
eco-reset-mutant: $(ECO_FILES)
	rm -rf $(ECO_MUTANT_DIR)
	mkdir -p $(ECO_MUTANT_DIR)
	sed '/u_armed_gate/,/GCLK/s/(arm | reset)/(arm)/' $(ECO_SRC)/rtl/tile/rbf_tile_config.sv > $(ECO_MUTANT_DIR)/rbf_tile_config.sv
	! cmp -s $(ECO_SRC)/rtl/tile/rbf_tile_config.sv $(ECO_MUTANT_DIR)/rbf_tile_config.sv
	! $(PYTHON) $(ECO_SRC)/scripts/reset_xcheck.py --simulator "$(SIM)" --files $(ECO_FILES) \
	    --replace $(ECO_SRC)/rtl/tile/rbf_tile_config.sv=$(ECO_MUTANT_DIR)/rbf_tile_config.sv \
	    --work $(ECO_MUTANT_DIR)/xcheck > $(ECO_MUTANT_DIR)/xcheck.log
	grep -E ' ([0-9]+) cycles checked, \1 with an unknown output' $(ECO_MUTANT_DIR)/xcheck.log

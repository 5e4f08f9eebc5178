# ==================================================================
# tools.mk
# Synthesis, layout, simulation and equivalence commands
# ==================================================================
#
# Included from the repository's Makefile; every path counts from
# the repository's root. Each run is pinned to $(TOOL_THREADS).

TOOL_THREADS ?= 6
RTL_LIST     ?= rtl/files.f
RTL_SOURCES   = $(shell sed -e '$$d' -e '/^\s*$$/d' -e '/^\s*\#/d' $(RTL_LIST))
SYNTH_DIR    ?= build/synth
TILE_DIR     ?= build/tile
TILE_LIB     ?=

SYNTH    = gatesyn
LAYOUT   = laypnr -threads $(TOOL_THREADS) -no_splash -exit
PICTURE  = QT_QPA_PLATFORM=offscreen openroad -threads $(TOOL_THREADS) -no_splash -exit
SIM      = poppy sim
EQCHECK  = eqcheck

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

TILE_NETLIST = $(SYNTH_DIR)/rbf_tile/rbf_tile.v
TOP_NETLIST  = $(SYNTH_DIR)/rbf_top/rbf_top.v

.PHONY: synth-tile synth-top vt-mix-tile vt-mix-top
synth-tile: $(TILE_NETLIST)
synth-top:  $(TOP_NETLIST)

$(TILE_NETLIST): tools/synth.tcl flow/common/platform.tcl constraints/rbf_tile.sdc $(RTL_LIST) $(RTL_SOURCES)
	@mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl rbf_tile $(@D) $(RTL_LIST) > $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; exit 1)
	@grep -E 'FLOW-040|PROOF-001' $(@D)/synth.log

$(TOP_NETLIST): tools/synth.tcl flow/common/platform.tcl constraints/rbf_top.sdc $(RTL_LIST) $(RTL_SOURCES) $(TILE_LIB)
	@mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl rbf_top $(@D) $(RTL_LIST) $(TILE_LIB) > $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; exit 1)
	@grep -E 'FLOW-040|PROOF-001' $(@D)/synth.log

vt-mix-tile: $(TILE_NETLIST)
	python3 scripts/vt_mix.py $<

vt-mix-top: $(TOP_NETLIST)
	python3 scripts/vt_mix.py $<

# ------------------------------------------------------------------
# Tile layout
# ------------------------------------------------------------------

TILE_STAGE_ENV = BUILD_DIR=$(TILE_DIR) NETLIST=$(TILE_NETLIST)

.PHONY: floorplan-tile scan-tile place-tile picture-tile check-floorplan-tile cts-tile
floorplan-tile: $(TILE_DIR)/2_floorplan.odb
scan-tile:      $(TILE_DIR)/2_scan.odb
place-tile:     $(TILE_DIR)/3_place.def
picture-tile:   $(TILE_DIR)/3_place.png
cts-tile:       $(TILE_DIR)/4_cts.odb

$(TILE_DIR)/2_floorplan.odb: $(TILE_NETLIST) flow/tile/floorplan.tcl flow/tile/pins.tcl flow/tile/pdn.tcl \
                             flow/tile/settings.tcl flow/common/setup.tcl flow/common/platform.tcl constraints/rbf_tile.sdc
	@mkdir -p $(@D)/reports
	$(TILE_STAGE_ENV) $(LAYOUT) flow/tile/floorplan.tcl > $(@D)/2_floorplan.log 2>&1 || (tail -30 $(@D)/2_floorplan.log; exit 1)

$(TILE_DIR)/2_scan.odb: $(TILE_DIR)/2_floorplan.odb flow/tile/scan.tcl flow/common/scan_swap.tcl
	$(TILE_STAGE_ENV) $(LAYOUT) flow/tile/scan.tcl > $(@D)/2_scan.log 2>&1 || (tail -30 $(@D)/2_scan.log; exit 1)

$(TILE_DIR)/3_place.def: $(TILE_DIR)/2_scan.odb flow/tile/place.tcl flow/common/scan_stitch.tcl flow/common/report.tcl
	$(TILE_STAGE_ENV) $(LAYOUT) flow/tile/place.tcl > $(@D)/3_place.log 2>&1 || (tail -30 $(@D)/3_place.log; exit 1)

$(TILE_DIR)/3_place.png: $(TILE_DIR)/3_place.def flow/common/picture.tcl
	DEF=$< PICTURE=$@ $(PICTURE) flow/common/picture.tcl > $(@D)/3_place_picture.log 2>&1
	@test -s $@

$(TILE_DIR)/4_cts.odb: $(TILE_DIR)/3_place.def flow/tile/cts.tcl flow/tile/settings.tcl flow/common/corners.tcl \
                      flow/common/report.tcl flow/common/clock_report.tcl constraints/rbf_tile.sdc
	$(TILE_STAGE_ENV) $(LAYOUT) flow/tile/cts.tcl > $(@D)/4_cts.log 2>&1 || (tail -30 $(@D)/4_cts.log; exit 1)

check-floorplan-tile: $(TILE_DIR)/3_place.def
	python3 scripts/check_floorplan.py --def $< --settings flow/tile/settings.tcl

# ------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------

# The checker refuses linked paths and inputs in its own folder, so it
# runs in the real build folder with its inputs one level below.
TILE_EQ_DIR = $(SYNTH_DIR)/rbf_tile/equivalence

.PHONY: eqcheck-tile
eqcheck-tile: $(TILE_NETLIST)
	@mkdir -p $(TILE_EQ_DIR)/inputs
	$(SYNTH) ref --top rbf_tile $(foreach lib,$(TOOL_LIBS),--lib $(lib)) \
	    -o $(TILE_EQ_DIR)/inputs/reference.v $(RTL_SOURCES)
	cp $(TILE_NETLIST) $(TILE_EQ_DIR)/inputs/netlist.v
	rm -rf $(TILE_EQ_DIR)/inputs/stages && cp -r $(SYNTH_DIR)/rbf_tile/stages $(TILE_EQ_DIR)/inputs/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
	    "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
	    "verilog_design1_top: 'rbf_tile'" \
	    "verilog_design2_top: 'rbf_tile'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(strip $(TOOL_LIBS)))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['core_clk']" \
	    "reset: {seq_reset: 1}" \
	    "reset_cycles: 2" \
	    "hints: ['inputs/stages']" \
	    "threads: $(TOOL_THREADS)" \
	    "budget_wall_s: 1800" > $(TILE_EQ_DIR)/job.yaml
	cd $$(realpath $(TILE_EQ_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status

comma := ,
space := $(subst ,, )
TOOL_LIBS = $(shell tclsh flow/common/libraries.tcl)

# ------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------

# SIM_FILES lists the sources and the bench, SIM_TOP names the bench.
SIM_FILES ?=
SIM_TOP   ?=
SIM_SEED  ?= 1

.PHONY: sim
sim:
	$(SIM) -f $(SIM_FILES) --top $(SIM_TOP) --seed $(SIM_SEED)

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

TOOL_HOOKS     = tools/hooks.tcl
TILE_STAGE_ENV = BUILD_DIR=$(TILE_DIR) NETLIST=$(TILE_NETLIST) TOOL_HOOKS=$(TOOL_HOOKS)
TILE_FINAL     = $(TILE_DIR)/final
TILE_TIMING    = $(foreach mode,func shift,$(foreach corner,slow fast typical,$(TILE_DIR)/reports/timing/$(mode)_$(corner).summary.txt))
TILE_VIEWS     = $(TILE_DIR)/views/rbf_tile_SS.lib $(TILE_DIR)/views/rbf_tile_FF.lib $(TILE_DIR)/views/rbf_tile_TT.lib

KLAYOUT     = klayout
PYTHON     ?= python3
ASAP7_DIR   = $(FLOW_HOME)/platforms/asap7
LAYOUT_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
              $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
              $(ASAP7_DIR)/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef
CELL_GDS    = $(ASAP7_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
              $(ASAP7_DIR)/gds/asap7sc7p5t_28_SRAM_220121a.gds

.PHONY: floorplan-tile scan-tile place-tile picture-tile check-floorplan-tile cts-tile grt-tile \
        route-tile final-tile eco-tile gds-tile timing-tile views-tile picture-final-tile tile
floorplan-tile:     $(TILE_DIR)/2_floorplan.odb
scan-tile:          $(TILE_DIR)/2_scan.odb
place-tile:         $(TILE_DIR)/3_place.def
picture-tile:       $(TILE_DIR)/3_place.png
cts-tile:           $(TILE_DIR)/4_cts.odb
grt-tile:           $(TILE_DIR)/5_1_grt.odb
route-tile:         $(TILE_DIR)/5_2_route.odb
final-tile:         $(TILE_DIR)/6_final.odb
eco-tile:           $(TILE_FINAL)/rbf_tile.def
gds-tile:           $(TILE_FINAL)/rbf_tile.gds
timing-tile:        $(TILE_TIMING)
views-tile:         $(TILE_VIEWS) $(TILE_DIR)/views/rbf_tile.lef
picture-final-tile: $(TILE_FINAL)/rbf_tile.png
tile:               gds-tile views-tile timing-tile picture-final-tile

$(TILE_DIR)/2_floorplan.odb: $(TILE_NETLIST) flow/tile/floorplan.tcl flow/tile/pins.tcl flow/tile/pdn.tcl \
                             flow/tile/settings.tcl flow/common/setup.tcl flow/common/platform.tcl constraints/rbf_tile.sdc
	@mkdir -p $(@D)/reports
	$(TILE_STAGE_ENV) $(LAYOUT) flow/tile/floorplan.tcl > $(@D)/2_floorplan.log 2>&1 || (tail -30 $(@D)/2_floorplan.log; exit 1)

$(TILE_DIR)/2_scan.odb: $(TILE_DIR)/2_floorplan.odb flow/tile/scan.tcl flow/common/scan_swap.tcl
	$(TILE_STAGE_ENV) $(LAYOUT) flow/tile/scan.tcl > $(@D)/2_scan.log 2>&1 || (tail -30 $(@D)/2_scan.log; exit 1)

$(TILE_DIR)/3_place.def: $(TILE_DIR)/2_scan.odb flow/tile/place.tcl flow/tile/scan_ports.tcl flow/common/dead_cells.tcl flow/common/spares.tcl flow/tile/settings.tcl \
                         flow/common/scan_stitch.tcl flow/common/report.tcl flow/common/guards.tcl
	$(TILE_STAGE_ENV) $(LAYOUT) flow/tile/place.tcl > $(@D)/3_place.log 2>&1 || (tail -30 $(@D)/3_place.log; exit 1)
	$(UNMATCHED_CONSTRAINTS) $(@D)/3_place.log

$(TILE_DIR)/3_place.png: $(TILE_DIR)/3_place.def flow/common/picture.tcl flow/common/spare_outline.tcl
	DEF=$< PICTURE=$@ $(PICTURE) flow/common/picture.tcl > $(@D)/3_place_picture.log 2>&1
	@test -s $@

$(TILE_DIR)/4_cts.odb: $(TILE_DIR)/3_place.def flow/tile/cts.tcl flow/tile/scan_restitch.tcl flow/common/scan_order.tcl flow/common/dead_cells.tcl \
                      flow/tile/settings.tcl flow/common/corners.tcl \
                      flow/common/report.tcl flow/common/clock_report.tcl constraints/rbf_tile.sdc
	$(TILE_STAGE_ENV) $(LAYOUT) flow/tile/cts.tcl > $(@D)/4_cts.log 2>&1 || (tail -30 $(@D)/4_cts.log; exit 1)

TILE_STAGE_DEPS = flow/tile/settings.tcl flow/common/corners.tcl flow/common/platform.tcl constraints/rbf_tile.sdc

$(TILE_DIR)/5_1_grt.odb: $(TILE_DIR)/4_cts.odb flow/tile/grt.tcl $(TILE_STAGE_DEPS)
	$(TILE_STAGE_ENV) $(LAYOUT) flow/tile/grt.tcl > $(@D)/5_1_grt.log 2>&1 || (tail -30 $(@D)/5_1_grt.log; exit 1)

$(TILE_DIR)/5_2_route.odb: $(TILE_DIR)/5_1_grt.odb flow/tile/route.tcl $(TILE_STAGE_DEPS)
	$(TILE_STAGE_ENV) $(LAYOUT) flow/tile/route.tcl > $(@D)/5_2_route.log 2>&1 || (tail -30 $(@D)/5_2_route.log; exit 1)
	@grep 'Number of violations' $(@D)/5_2_route.log | tail -1 | grep -q '= 0\.$$' || \
	    (echo "router violations left: see $(@D)/reports/5_2_route.drc.rpt"; exit 1)

$(TILE_DIR)/6_final.odb: $(TILE_DIR)/5_2_route.odb flow/tile/final.tcl $(TILE_STAGE_DEPS)
	$(TILE_STAGE_ENV) $(LAYOUT) flow/tile/final.tcl > $(TILE_DIR)/6_final.log 2>&1 || (tail -30 $(TILE_DIR)/6_final.log; exit 1)

# The repair on extracted wires writes the hand-off DEF, netlist and
# parasitics, from the routed database as it is where every end meets.
$(TILE_FINAL)/rbf_tile.def: $(TILE_DIR)/6_final.odb flow/tile/eco.tcl flow/common/report.tcl $(TILE_STAGE_DEPS)
	$(TILE_STAGE_ENV) $(LAYOUT) flow/tile/eco.tcl > $(TILE_DIR)/6_eco.log 2>&1 || (tail -30 $(TILE_DIR)/6_eco.log; exit 1)
	@grep '^eco:' $(TILE_DIR)/6_eco.log

# The GDS merge reads the DEF with a technology file whose LEF paths
# count from the DEF's folder, or the vias are lost with a warning.
$(TILE_FINAL)/rbf_tile.gds: $(TILE_FINAL)/rbf_tile.def
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_DIR)/KLayout/asap7.lyt \
	    --output $(@D)/rbf_tile.lyt --lef-files $(LAYOUT_LEFS) --reference-dir $(@D)
	$(KLAYOUT) -zz -rd design_name=rbf_tile -rd in_def=$< -rd in_files="$(CELL_GDS)" -rd seal_file="" \
	    -rd out_file=$@ -rd tech_file=$(@D)/rbf_tile.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(TILE_DIR)/6_gds.log 2>&1 || (tail -20 $(TILE_DIR)/6_gds.log; exit 1)
	@! grep -q ERROR $(TILE_DIR)/6_gds.log

$(TILE_DIR)/reports/timing/%.summary.txt: $(TILE_FINAL)/rbf_tile.def flow/tile/timing.tcl flow/common/clock_report.tcl \
                                     constraints/rbf_tile.sdc
	SIGNOFF_MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) \
	    $(TILE_STAGE_ENV) $(LAYOUT) flow/tile/timing.tcl > $(TILE_DIR)/timing_$*.log 2>&1 || (tail -30 $(TILE_DIR)/timing_$*.log; exit 1)

# Each corner's view is written in a session of its own.
$(TILE_DIR)/views/rbf_tile_SS.lib: $(TILE_FINAL)/rbf_tile.def flow/tile/views.tcl constraints/rbf_tile.sdc
	CORNER=slow $(TILE_STAGE_ENV) $(LAYOUT) flow/tile/views.tcl > $(TILE_DIR)/views_slow.log 2>&1 || (tail -30 $(TILE_DIR)/views_slow.log; exit 1)

$(TILE_DIR)/views/rbf_tile_FF.lib: $(TILE_FINAL)/rbf_tile.def flow/tile/views.tcl constraints/rbf_tile.sdc
	CORNER=fast $(TILE_STAGE_ENV) $(LAYOUT) flow/tile/views.tcl > $(TILE_DIR)/views_fast.log 2>&1 || (tail -30 $(TILE_DIR)/views_fast.log; exit 1)

$(TILE_DIR)/views/rbf_tile_TT.lib: $(TILE_FINAL)/rbf_tile.def flow/tile/views.tcl constraints/rbf_tile.sdc
	CORNER=typical $(TILE_STAGE_ENV) $(LAYOUT) flow/tile/views.tcl > $(TILE_DIR)/views_typical.log 2>&1 || (tail -30 $(TILE_DIR)/views_typical.log; exit 1)

$(TILE_DIR)/views/rbf_tile.lef: $(TILE_DIR)/views/rbf_tile_SS.lib

$(TILE_FINAL)/rbf_tile.png: $(TILE_FINAL)/rbf_tile.def flow/common/picture.tcl flow/common/spare_outline.tcl
	DEF=$< PICTURE=$@ $(PICTURE) flow/common/picture.tcl > $(TILE_DIR)/6_picture.log 2>&1
	@test -s $@

check-floorplan-tile: $(TILE_DIR)/3_place.def
	python3 scripts/check_floorplan.py --def $< --settings flow/tile/settings.tcl

# ------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------

# The checker refuses linked paths and inputs in its own folder, so it
# runs in the real build folder with its inputs one level below.
TILE_EQ_DIR         = $(SYNTH_DIR)/rbf_tile/equivalence
TILE_PLACED_EQ_DIR  = build/eq-placed
TILE_PLACED_NETLIST = $(TILE_DIR)/3_place.v

# Job lines of both tile checks
TILE_EQ_JOB = \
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
    "budget_wall_s: 1800"

# Reference, stages and job into $(1), then the check; only exit 0 passes
define tile_eqcheck
	$(SYNTH) ref --top rbf_tile $(foreach lib,$(TOOL_LIBS),--lib $(lib)) $(2) \
	    -o $(1)/inputs/reference.v $(RTL_SOURCES)
	rm -rf $(1)/inputs/stages && cp -r $(SYNTH_DIR)/rbf_tile/stages $(1)/inputs/stages
	printf '%s\n' $(TILE_EQ_JOB) $(3) > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status
endef

.PHONY: eqcheck-tile eqcheck-tile-placed
eqcheck-tile: $(TILE_NETLIST)
	@mkdir -p $(TILE_EQ_DIR)/inputs
	cp $(TILE_NETLIST) $(TILE_EQ_DIR)/inputs/netlist.v
	$(call tile_eqcheck,$(TILE_EQ_DIR))

# Placed netlist in functional mode. The stitched chains drive scan_out,
# which the RTL ties low, so the port is taken off the reference and
# turned into an internal net of the netlist's copy; scan_en is held low.
eqcheck-tile-placed: $(TILE_DIR)/3_place.def
	@mkdir -p $(TILE_PLACED_EQ_DIR)/inputs
	sed -e '/^module rbf_tile\b/,/);/{/^ *scan_out,$$/d;}' \
	    -e 's/^ *output\( *\[[0-9:]*\]\)\? scan_out;/ wire\1 scan_out;/' \
	    $(TILE_PLACED_NETLIST) > $(TILE_PLACED_EQ_DIR)/inputs/netlist.v
	! grep -qE '^ *output.* scan_out;' $(TILE_PLACED_EQ_DIR)/inputs/netlist.v
	$(call tile_eqcheck,$(TILE_PLACED_EQ_DIR),--remove-port scan_out,"constants: {scan_en: 0}")

# A constraint that names nothing is only a warning to the timer; the
# placement stages fail on it here.
UNMATCHED_CONSTRAINTS = ! grep -E 'STA-03(4[0-9]|6[0-9])|STA-047[0-9]'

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

# ------------------------------------------------------------------
# Four-state runs of the top-level testbench
# ------------------------------------------------------------------

# Every run of tb/runs.txt, one build for each option set; at most
# BENCH4_JOBS runs of one thread each, builds on two threads each.
BENCH4_DIR     ?= build/bench4
BENCH4_JOBS    ?= 3
BENCH4_TIMEOUT ?= 300
BENCH4         = $(PYTHON) tools/bench_4state.py --jobs $(BENCH4_JOBS) --build-threads 2 --timeout $(BENCH4_TIMEOUT)

.PHONY: bench-4state bench-4state-bad
bench-4state:
	$(BENCH4) --work $(BENCH4_DIR)/runs

# A copy of the vectors with bit 0 of the workload run's sample 1000
# flipped; the run must fail on exactly that sample.
BENCH4_BAD = $(BENCH4_DIR)/bad
bench-4state-bad:
	rm -rf $(BENCH4_BAD) && mkdir -p $(BENCH4_BAD)/tb
	cp -r tb/vectors $(BENCH4_BAD)/tb/vectors
	$(PYTHON) -c 'import sys; p = sys.argv[1]; lines = open(p).read().split("\n"); \
	    lines[1001] = "%04X" % (int(lines[1001], 16) ^ 1); open(p, "w").write("\n".join(lines))' \
	    $(BENCH4_BAD)/tb/vectors/workload_exp.hex
	! $(BENCH4) --work $(BENCH4_BAD)/runs --vectors-root $(BENCH4_BAD) --only workload | tee $(BENCH4_BAD)/verdicts.txt
	grep -q '^test=workload .* FAIL .*BENCH FAIL: data .* at segment 0 sample 1000 ' $(BENCH4_BAD)/verdicts.txt

# Tool-neutral names for the equivalence targets, which the
# repository's Makefile calls.
.PHONY: equivalence-tile equivalence-tile-placed
equivalence-tile:        eqcheck-tile
equivalence-tile-placed: eqcheck-tile-placed

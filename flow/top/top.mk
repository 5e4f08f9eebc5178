# ==================================================================
# top.mk
# Beamformer top layout targets
# ==================================================================
#
# Included from the repository's Makefile after tools/tools.mk. The
# tile comes in as the routed tile's views: TILE_LEF, TILE_LIB (slow)
# and TILE_LIB_FAST. The abstract of the tile's floorplan database
# (tile-abstract) served before the tile was routed.

TOP_DIR        ?= build/top
TOP_THREADS    ?= 5
TILE_VIEWS_DIR ?= $(TILE_DIR)/views
TILE_SOURCE    ?= $(TILE_DIR)/2_floorplan.odb
TILE_ABSTRACT  ?= $(TOP_DIR)/tile_abstract/rbf_tile.lef
TILE_LEF       ?= $(TILE_VIEWS_DIR)/rbf_tile.lef
TILE_LIB_FAST  ?= $(TILE_VIEWS_DIR)/rbf_tile_FF.lib
TILE_LIB_TYPICAL ?= $(TILE_VIEWS_DIR)/rbf_tile_TT.lib
TILE_GDS       ?= $(TILE_DIR)/final/rbf_tile.gds
RAM_LEF_IN     ?= $(ASAP7_DIR)/lef/fakeregfile_128x64.lef
RAM_LEF        ?= $(TOP_DIR)/macro/fakeregfile_128x64.lef
ifeq ($(strip $(TILE_LIB)),)
TILE_LIB        = $(TILE_VIEWS_DIR)/rbf_tile_SS.lib
endif
TILE_PORT_CLOCK ?= $(basename $(TILE_LIB))_port_clock.txt

TOP_STAGE_ENV = BUILD_DIR=$(TOP_DIR) NETLIST=$(TOP_NETLIST) TOOL_HOOKS=$(TOOL_HOOKS) TILE_LEF=$(TILE_LEF) TILE_LIB=$(TILE_LIB) \
                TILE_LIB_FAST=$(TILE_LIB_FAST) TILE_PORT_CLOCK=$(TILE_PORT_CLOCK) RAM_LEF=$(RAM_LEF)
TOP_COMMON    = flow/top/settings.tcl flow/common/setup.tcl flow/common/platform.tcl constraints/rbf_top.sdc

.PHONY: tile-abstract floorplan-top scan-top place-top picture-top
tile-abstract:  $(TILE_ABSTRACT)
floorplan-top:  $(TOP_DIR)/2_floorplan.odb
scan-top:       $(TOP_DIR)/2_scan.odb
place-top:      $(TOP_DIR)/3_place.def
picture-top:    $(TOP_DIR)/3_place.png

$(TILE_ABSTRACT) \
$(TOP_DIR)/2_floorplan.odb $(TOP_DIR)/2_scan.odb $(TOP_DIR)/3_place.def \
$(TOP_DIR)/3_place.png: TOOL_THREADS = $(TOP_THREADS)

$(TILE_ABSTRACT): $(TILE_SOURCE) flow/top/abstract.tcl flow/common/platform.tcl
	@mkdir -p $(@D)
	TILE_DB=$< TILE_LEF=$@ $(LAYOUT) flow/top/abstract.tcl > $(@D)/abstract.log 2>&1 || (tail -30 $(@D)/abstract.log; exit 1)

$(RAM_LEF): $(RAM_LEF_IN) flow/top/ram_lef.tcl flow/top/settings.tcl
	@mkdir -p $(@D)
	RAM_LEF_IN=$< RAM_LEF=$@ $(LAYOUT) flow/top/ram_lef.tcl > $(@D)/ram_lef.log 2>&1 || (tail -5 $(@D)/ram_lef.log; exit 1)

$(TOP_DIR)/2_floorplan.odb: $(TOP_NETLIST) $(TILE_LEF) $(TILE_LIB) $(RAM_LEF) $(TOP_COMMON) \
                            flow/top/floorplan.tcl flow/top/pins.tcl flow/top/pdn.tcl flow/top/bumps.tcl
	@mkdir -p $(@D)/reports
	$(TOP_STAGE_ENV) $(LAYOUT) flow/top/floorplan.tcl > $(@D)/2_floorplan.log 2>&1 || (tail -30 $(@D)/2_floorplan.log; exit 1)

$(TOP_DIR)/2_scan.odb: $(TOP_DIR)/2_floorplan.odb flow/top/scan.tcl flow/common/scan_swap.tcl
	$(TOP_STAGE_ENV) $(LAYOUT) flow/top/scan.tcl > $(@D)/2_scan.log 2>&1 || (tail -30 $(@D)/2_scan.log; exit 1)

$(TOP_DIR)/3_place.def: $(TOP_DIR)/2_scan.odb flow/common/guards.tcl flow/common/spares.tcl flow/top/place.tcl flow/top/groups.tcl flow/top/scan_stitch.tcl flow/top/scan_clock.tcl flow/common/report.tcl \
                        flow/top/scan_enable.tcl flow/top/synchronizers.tcl flow/top/settings.tcl
	$(TOP_STAGE_ENV) $(LAYOUT) flow/top/place.tcl > $(@D)/3_place.log 2>&1 || (tail -30 $(@D)/3_place.log; exit 1)
	$(UNMATCHED_CONSTRAINTS) $(@D)/3_place.log

$(TOP_DIR)/3_place.png: $(TOP_DIR)/3_place.def flow/top/picture.tcl flow/common/spare_outline.tcl
	DEF=$< PICTURE=$@ TILE_LEF=$(TILE_LEF) RAM_LEF=$(RAM_LEF) $(PICTURE) flow/top/picture.tcl > $(@D)/3_place_picture.log 2>&1
	@test -s $@

# ------------------------------------------------------------------
# Clock tree and the stages behind it
# ------------------------------------------------------------------

TOP_STAGE_DEPS = flow/top/settings.tcl flow/top/views.tcl flow/common/corners.tcl flow/common/platform.tcl \
                 constraints/rbf_top.sdc $(TILE_LIB) $(TILE_LIB_FAST) $(TILE_PORT_CLOCK)

# The tile's slow views stage writes its port clock table too.
$(TILE_PORT_CLOCK): $(TILE_LIB)
	@test -s $@ || (echo "$@ is missing: the tile's views stage writes it"; exit 1)

.PHONY: cts-top
cts-top: $(TOP_DIR)/4_cts.odb

$(TOP_DIR)/4_cts.odb: TOOL_THREADS = $(TOP_THREADS)

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/3_place.def flow/top/cts.tcl flow/top/groups.tcl flow/top/clock_sinks.tcl flow/top/clock_report.tcl \
                      flow/top/scan_restitch.tcl flow/top/driver_delays.tcl flow/top/scan_clock.tcl flow/common/scan_order.tcl flow/common/dead_cells.tcl \
                      flow/common/report.tcl $(TOP_STAGE_DEPS)
	$(TOP_STAGE_ENV) $(LAYOUT) flow/top/cts.tcl > $(@D)/4_cts.log 2>&1 || (tail -30 $(@D)/4_cts.log; exit 1)

.PHONY: grt-top
grt-top: $(TOP_DIR)/5_1_grt.odb

$(TOP_DIR)/5_1_grt.odb: TOOL_THREADS = $(TOP_THREADS)

$(TOP_DIR)/5_1_grt.odb: $(TOP_DIR)/4_cts.odb flow/top/grt.tcl flow/top/groups.tcl flow/top/clock_sinks.tcl flow/top/clock_report.tcl \
                        flow/common/report.tcl $(TOP_STAGE_DEPS)
	$(TOP_STAGE_ENV) $(LAYOUT) flow/top/grt.tcl > $(@D)/5_1_grt.log 2>&1 || (tail -30 $(@D)/5_1_grt.log; exit 1)

.PHONY: route-top
route-top: $(TOP_DIR)/5_2_route.odb

$(TOP_DIR)/5_2_route.odb: TOOL_THREADS = $(TOP_THREADS)

$(TOP_DIR)/5_2_route.odb: $(TOP_DIR)/5_1_grt.odb flow/top/route.tcl $(TOP_STAGE_DEPS)
	$(TOP_STAGE_ENV) $(LAYOUT) flow/top/route.tcl > $(@D)/5_2_route.log 2>&1 || (tail -30 $(@D)/5_2_route.log; exit 1)
	@grep 'Number of violations' $(@D)/5_2_route.log | tail -1 | grep -q '= 0\.$$' || \
	    (echo "router violations left: see $(@D)/reports/5_2_route.drc.rpt"; exit 1)

# ------------------------------------------------------------------
# Fill, repair on extracted wires, hand-off files
# ------------------------------------------------------------------

TOP_FINAL  = $(TOP_DIR)/final
TOP_TIMING = $(foreach mode,func shift capture,$(foreach corner,slow fast,$(TOP_DIR)/reports/timing/$(mode)_$(corner).summary.txt))

.PHONY: final-top eco-top gds-top timing-top ir-top regions-top picture-final-top top
final-top:         $(TOP_DIR)/6_final.odb
eco-top:           $(TOP_FINAL)/rbf_top.def
gds-top:           $(TOP_FINAL)/rbf_top.gds
timing-top:        $(TOP_TIMING)
ir-top:            $(TOP_DIR)/reports/ir.txt
regions-top:       $(TOP_DIR)/reports/regions.txt
picture-final-top: $(TOP_FINAL)/rbf_top.png
top:               gds-top timing-top ir-top regions-top picture-final-top

# Cell area by floorplan region and class, from which the strips and
# channels are sized
$(TOP_DIR)/reports/regions.txt: $(TOP_FINAL)/rbf_top.def flow/top/regions.tcl
	DB=$(TOP_DIR)/6_eco.odb OUT=$@ $(LAYOUT) flow/top/regions.tcl > $(TOP_DIR)/regions.log 2>&1 || (tail -20 $(TOP_DIR)/regions.log; exit 1)

$(TOP_DIR)/6_final.odb $(TOP_FINAL)/rbf_top.def $(TOP_TIMING) $(TOP_DIR)/reports/ir.txt \
$(TOP_FINAL)/rbf_top.png: TOOL_THREADS = $(TOP_THREADS)

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/5_2_route.odb flow/top/final.tcl $(TOP_STAGE_DEPS)
	$(TOP_STAGE_ENV) $(LAYOUT) flow/top/final.tcl > $(TOP_DIR)/6_final.log 2>&1 || (tail -30 $(TOP_DIR)/6_final.log; exit 1)

# The repair on extracted wires writes the hand-off DEF, netlist and
# parasitics, from the routed database as it is where every end meets.
$(TOP_FINAL)/rbf_top.def: $(TOP_DIR)/6_final.odb flow/top/eco.tcl flow/top/clock_sinks.tcl flow/top/clock_report.tcl \
                          flow/common/report.tcl $(TOP_STAGE_DEPS)
	$(TOP_STAGE_ENV) $(LAYOUT) flow/top/eco.tcl > $(TOP_DIR)/6_eco.log 2>&1 || (tail -30 $(TOP_DIR)/6_eco.log; exit 1)
	@grep '^eco:' $(TOP_DIR)/6_eco.log

# The SRAM's GDS cell is empty, so the merge lets it stand empty; the
# chip places the real memory in its outline.
$(TOP_FINAL)/rbf_top.gds: $(TOP_FINAL)/rbf_top.def $(TILE_GDS)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7_DIR)/KLayout/asap7.lyt \
	    --output $(@D)/rbf_top.lyt --lef-files $(LAYOUT_LEFS) $(RAM_LEF) $(TILE_LEF) \
	    --reference-dir $(@D)
	GDS_ALLOW_EMPTY='fakeregfile_128x64' $(KLAYOUT) -zz -rd design_name=rbf_top -rd in_def=$< \
	    -rd in_files="$(CELL_GDS) $(TILE_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(@D)/rbf_top.lyt \
	    -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(TOP_DIR)/6_gds.log 2>&1 || (tail -20 $(TOP_DIR)/6_gds.log; exit 1)
	@! grep -q ERROR $(TOP_DIR)/6_gds.log

$(TOP_DIR)/reports/timing/%.summary.txt: $(TOP_FINAL)/rbf_top.def flow/top/timing.tcl flow/top/clock_sinks.tcl \
                                         flow/top/clock_report.tcl constraints/rbf_top.sdc $(TILE_LIB) $(TILE_LIB_FAST)
	SIGNOFF_MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) \
	    $(TOP_STAGE_ENV) $(LAYOUT) flow/top/timing.tcl > $(TOP_DIR)/timing_$*.log 2>&1 || (tail -30 $(TOP_DIR)/timing_$*.log; exit 1)

$(TOP_FINAL)/rbf_top.png: $(TOP_FINAL)/rbf_top.def flow/top/picture.tcl flow/common/spare_outline.tcl
	DEF=$< PICTURE=$@ TILE_LEF=$(TILE_LEF) RAM_LEF=$(RAM_LEF) $(PICTURE) flow/top/picture.tcl > $(TOP_DIR)/6_picture.log 2>&1
	@test -s $@

$(TOP_DIR)/reports/ir.txt: $(TOP_FINAL)/rbf_top.def flow/top/ir.tcl flow/top/settings.tcl constraints/rbf_top.sdc $(TILE_LIB_TYPICAL)
	TILE_LIB_TYPICAL=$(TILE_LIB_TYPICAL) $(TOP_STAGE_ENV) $(LAYOUT) flow/top/ir.tcl > $(TOP_DIR)/ir.log 2>&1 || (tail -30 $(TOP_DIR)/ir.log; exit 1)
	@cat $@

# ------------------------------------------------------------------
# Views for the chip
# ------------------------------------------------------------------

TOP_VIEWS = $(foreach corner,SS FF TT,$(TOP_DIR)/views/rbf_top_$(corner).lib)

.PHONY: views-top
views-top: $(TOP_VIEWS) $(TOP_DIR)/views/rbf_top.lef

# Each corner's view is written in a session of its own.
$(TOP_DIR)/views/rbf_top_SS.lib: $(TOP_FINAL)/rbf_top.def flow/top/chip_views.tcl constraints/rbf_top.sdc
	CORNER=slow $(TOP_STAGE_ENV) TILE_LIB_TYPICAL=$(TILE_LIB_TYPICAL) $(LAYOUT) flow/top/chip_views.tcl > $(TOP_DIR)/chip_views_slow.log 2>&1 || (tail -30 $(TOP_DIR)/chip_views_slow.log; exit 1)

$(TOP_DIR)/views/rbf_top_FF.lib: $(TOP_FINAL)/rbf_top.def flow/top/chip_views.tcl constraints/rbf_top.sdc
	CORNER=fast $(TOP_STAGE_ENV) TILE_LIB_TYPICAL=$(TILE_LIB_TYPICAL) $(LAYOUT) flow/top/chip_views.tcl > $(TOP_DIR)/chip_views_fast.log 2>&1 || (tail -30 $(TOP_DIR)/chip_views_fast.log; exit 1)

$(TOP_DIR)/views/rbf_top_TT.lib: $(TOP_FINAL)/rbf_top.def flow/top/chip_views.tcl constraints/rbf_top.sdc
	CORNER=typical $(TOP_STAGE_ENV) TILE_LIB_TYPICAL=$(TILE_LIB_TYPICAL) $(LAYOUT) flow/top/chip_views.tcl > $(TOP_DIR)/chip_views_typical.log 2>&1 || (tail -30 $(TOP_DIR)/chip_views_typical.log; exit 1)

$(TOP_DIR)/views/rbf_top.lef: $(TOP_DIR)/views/rbf_top_SS.lib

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
TILE_GDS       ?= $(TILE_DIR)/final/rbf_tile.gds
ifeq ($(strip $(TILE_LIB)),)
TILE_LIB        = $(TILE_VIEWS_DIR)/rbf_tile_SS.lib
endif

TOP_STAGE_ENV = BUILD_DIR=$(TOP_DIR) NETLIST=$(TOP_NETLIST) TILE_LEF=$(TILE_LEF) TILE_LIB=$(TILE_LIB) \
                TILE_LIB_FAST=$(TILE_LIB_FAST)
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

$(TOP_DIR)/2_floorplan.odb: $(TOP_NETLIST) $(TILE_LEF) $(TILE_LIB) $(TOP_COMMON) \
                            flow/top/floorplan.tcl flow/top/pins.tcl flow/top/pdn.tcl
	@mkdir -p $(@D)/reports
	$(TOP_STAGE_ENV) $(LAYOUT) flow/top/floorplan.tcl > $(@D)/2_floorplan.log 2>&1 || (tail -30 $(@D)/2_floorplan.log; exit 1)

$(TOP_DIR)/2_scan.odb: $(TOP_DIR)/2_floorplan.odb flow/top/scan.tcl flow/common/scan_swap.tcl
	$(TOP_STAGE_ENV) $(LAYOUT) flow/top/scan.tcl > $(@D)/2_scan.log 2>&1 || (tail -30 $(@D)/2_scan.log; exit 1)

$(TOP_DIR)/3_place.def: $(TOP_DIR)/2_scan.odb flow/top/place.tcl flow/top/scan_stitch.tcl flow/common/report.tcl
	$(TOP_STAGE_ENV) $(LAYOUT) flow/top/place.tcl > $(@D)/3_place.log 2>&1 || (tail -30 $(@D)/3_place.log; exit 1)

$(TOP_DIR)/3_place.png: $(TOP_DIR)/3_place.def flow/top/picture.tcl
	DEF=$< PICTURE=$@ TILE_LEF=$(TILE_LEF) $(PICTURE) flow/top/picture.tcl > $(@D)/3_place_picture.log 2>&1
	@test -s $@

# ------------------------------------------------------------------
# Clock tree and the stages behind it
# ------------------------------------------------------------------

TOP_STAGE_DEPS = flow/top/settings.tcl flow/top/views.tcl flow/common/corners.tcl flow/common/platform.tcl \
                 constraints/rbf_top.sdc $(TILE_LIB) $(TILE_LIB_FAST)

.PHONY: cts-top
cts-top: $(TOP_DIR)/4_cts.odb

$(TOP_DIR)/4_cts.odb: TOOL_THREADS = $(TOP_THREADS)

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/3_place.def flow/top/cts.tcl flow/top/clock_sinks.tcl flow/top/clock_report.tcl \
                      flow/common/report.tcl $(TOP_STAGE_DEPS)
	$(TOP_STAGE_ENV) $(LAYOUT) flow/top/cts.tcl > $(@D)/4_cts.log 2>&1 || (tail -30 $(@D)/4_cts.log; exit 1)

.PHONY: grt-top
grt-top: $(TOP_DIR)/5_1_grt.odb

$(TOP_DIR)/5_1_grt.odb: TOOL_THREADS = $(TOP_THREADS)

$(TOP_DIR)/5_1_grt.odb: $(TOP_DIR)/4_cts.odb flow/top/grt.tcl flow/top/clock_sinks.tcl flow/top/clock_report.tcl \
                        flow/common/report.tcl $(TOP_STAGE_DEPS)
	$(TOP_STAGE_ENV) $(LAYOUT) flow/top/grt.tcl > $(@D)/5_1_grt.log 2>&1 || (tail -30 $(@D)/5_1_grt.log; exit 1)

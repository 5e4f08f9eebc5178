# ==================================================================
# top.mk
# Beamformer top layout targets
# ==================================================================
#
# Included from the repository's Makefile after tools/tools.mk. The
# tile comes in as TILE_LEF; until the tile flow writes one, an
# abstract is made from the tile's floorplan database. Paths into the
# tiles are timed only when TILE_LIB names the tile's Liberty view.

TOP_DIR      ?= build/top
TOP_THREADS  ?= 4
TILE_SOURCE  ?= $(TILE_DIR)/2_floorplan.odb
TILE_LEF     ?= $(TOP_DIR)/tile_abstract/rbf_tile.lef

TOP_STAGE_ENV = BUILD_DIR=$(TOP_DIR) NETLIST=$(TOP_NETLIST) TILE_LEF=$(TILE_LEF) TILE_LIB=$(TILE_LIB)
TOP_COMMON    = flow/top/settings.tcl flow/common/setup.tcl flow/common/platform.tcl constraints/rbf_top.sdc

.PHONY: tile-abstract floorplan-top scan-top place-top picture-top
tile-abstract:  $(TILE_LEF)
floorplan-top:  $(TOP_DIR)/2_floorplan.odb
scan-top:       $(TOP_DIR)/2_scan.odb
place-top:      $(TOP_DIR)/3_place.def
picture-top:    $(TOP_DIR)/3_place.png

$(TOP_DIR)/tile_abstract/rbf_tile.lef \
$(TOP_DIR)/2_floorplan.odb $(TOP_DIR)/2_scan.odb $(TOP_DIR)/3_place.def \
$(TOP_DIR)/3_place.png: TOOL_THREADS = $(TOP_THREADS)

$(TOP_DIR)/tile_abstract/rbf_tile.lef: $(TILE_SOURCE) flow/top/abstract.tcl flow/common/platform.tcl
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

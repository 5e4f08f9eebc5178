# ==================================================================
# checks.mk
# Scan flush, reset X-check, flat timing, cell classes
# ==================================================================
#
# Included from the repository's Makefile after tools/tools.mk, whose
# SIM runs the four-state simulations. Every check reads the views
# that the flow left and fails with a message where one is missing.

PYTHON        ?= python3
STA           ?= sta
CHECK_THREADS ?= 2
CHECKS_DIR    ?= build/checks

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

CHECK_TILE_DIR     ?= build/tile
CHECK_TOP_DIR      ?= build/top
CHECK_TILE_NETLIST ?= $(CHECK_TILE_DIR)/final/rbf_tile.v
CHECK_TILE_SPEF    ?= $(CHECK_TILE_DIR)/final/rbf_tile.spef
CHECK_TOP_NETLIST  ?= $(CHECK_TOP_DIR)/final/rbf_top.v
CHECK_TOP_SPEF     ?= $(CHECK_TOP_DIR)/final/rbf_top.spef
CHECK_RTL_LIST     ?= rtl/files.f

# Zero-delay models of every cell in the timing views, the delay
# memory reading zeros
CELL_MODELS    = $(CHECKS_DIR)/cells/asap7_cells.v
CELL_LIBRARIES = $(filter-out %fakeregfile_128x64.lib,$(shell tclsh flow/common/libraries.tcl sram))

$(CELL_MODELS): scripts/cell_models.py flow/common/platform.tcl flow/common/libraries.tcl
	@mkdir -p $(@D)
	$(PYTHON) scripts/cell_models.py --output $@ --memory fakeregfile_128x64 $(CELL_LIBRARIES)

# ------------------------------------------------------------------
# Scan shift simulation
# ------------------------------------------------------------------

# SCAN_SIMULATOR = verilator runs the same bench two-state.
SCAN_SIMULATOR ?= $(SIM)
chain_report    = $(if $(wildcard $(1)/reports/scan_chains.txt),--chain-report $(1)/reports/scan_chains.txt)

.PHONY: scan-flush-tile scan-flush-top
scan-flush-tile: $(CELL_MODELS)
	$(PYTHON) scripts/scan_flush.py --netlist $(CHECK_TILE_NETLIST) --cells $(CELL_MODELS) \
	    --work $(CHECKS_DIR)/scan_flush_tile --threads $(CHECK_THREADS) --simulator "$(SCAN_SIMULATOR)" \
	    $(call chain_report,$(CHECK_TILE_DIR))

scan-flush-top: $(CELL_MODELS)
	$(PYTHON) scripts/scan_flush.py --netlist $(CHECK_TOP_NETLIST) --block $(CHECK_TILE_NETLIST) --cells $(CELL_MODELS) \
	    --work $(CHECKS_DIR)/scan_flush_top --threads $(CHECK_THREADS) --simulator "$(SCAN_SIMULATOR)" \
	    $(call chain_report,$(CHECK_TOP_DIR))

# ------------------------------------------------------------------
# Four-state reset simulation
# ------------------------------------------------------------------

RESET_XCHECK ?= scripts/reset_xcheck.py

.PHONY: reset-xcheck
reset-xcheck:
	$(PYTHON) $(RESET_XCHECK) --simulator "$(SIM)" --files $(CHECK_RTL_LIST) --work $(CHECKS_DIR)/reset_xcheck

# The check must fail on an RTL copy whose armed-bank clock gates leave
# the reset out. The line command of mask 0 arms no tile, so the unknown
# banks must reach the outputs in every cycle checked; a pass, or a
# failure of any other kind, fails the target.
RESET_MUTANT_DIR = $(CHECKS_DIR)/reset_mutant
RESET_MUTANT_RTL = rtl/tile/rbf_tile_config.sv

.PHONY: reset-mutant
reset-mutant:
	rm -rf $(RESET_MUTANT_DIR)
	mkdir -p $(RESET_MUTANT_DIR)
	sed '/u_armed_gate/,/GCLK/s/(arm | reset)/(arm)/' $(RESET_MUTANT_RTL) > $(RESET_MUTANT_DIR)/rbf_tile_config.sv
	! cmp -s $(RESET_MUTANT_RTL) $(RESET_MUTANT_DIR)/rbf_tile_config.sv
	! $(PYTHON) $(RESET_XCHECK) --simulator "$(SIM)" --files $(CHECK_RTL_LIST) \
	    --replace $(RESET_MUTANT_RTL)=$(RESET_MUTANT_DIR)/rbf_tile_config.sv \
	    --work $(RESET_MUTANT_DIR)/xcheck > $(RESET_MUTANT_DIR)/xcheck.log
	grep -E ' ([0-9]+) cycles checked, \1 with an unknown output' $(RESET_MUTANT_DIR)/xcheck.log

# ------------------------------------------------------------------
# Flat timing and clock insertion
# ------------------------------------------------------------------

# One timer session for each mode and corner: setup at slow, hold at
# fast, insertion and skew at all three in the func mode. Capture times
# scan_en into the tiles' own flops and clock gates.
FLAT_DIR  = $(CHECKS_DIR)/flat
FLAT_RUNS = func_slow func_fast func_typical shift_slow shift_fast capture_slow capture_fast
FLAT_ENV  = FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) FLAT_TOP_SPEF=$(CHECK_TOP_SPEF) \
            FLAT_TILE_NETLIST=$(CHECK_TILE_NETLIST) FLAT_TILE_SPEF=$(CHECK_TILE_SPEF) \
            FLAT_OUT=$(FLAT_DIR) FLAT_BOUNDARY=$(FLAT_DIR)/boundary_registers.txt \
            FLAT_BOUNDARY_SPEF=$(FLAT_DIR)/boundary.spef

.PHONY: flat-timing
flat-timing: $(CELL_MODELS)
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/boundary_registers.txt
	@# Without the netlists the list is not written, and every session
	@# then names the input that is missing.
	-$(PYTHON) scripts/boundary_registers.py --top $(CHECK_TOP_NETLIST) --tile $(CHECK_TILE_NETLIST) \
	    --cells $(CELL_MODELS) --output $(FLAT_DIR)/boundary_registers.txt > $(FLAT_DIR)/boundary_registers.log
	@rm -f $(FLAT_DIR)/boundary.spef
	-$(PYTHON) scripts/stitch_spef.py --top $(CHECK_TOP_SPEF) --tile $(CHECK_TILE_SPEF) --output $(FLAT_DIR)/boundary.spef
	@status=0; \
	for run in $(FLAT_RUNS); do \
	    MODE=$${run%_*} CORNER=$${run#*_} $(FLAT_ENV) $(STA) -no_init -no_splash -threads $(CHECK_THREADS) \
	        -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$$run.log 2>&1; \
	    grep -q '^flat timing: PASS' $(FLAT_DIR)/$$run.log || status=1; \
	    grep '^flat timing: [A-Z]' $(FLAT_DIR)/$$run.log || echo "flat timing: FAIL: $$run ended without a result, see $(FLAT_DIR)/$$run.log"; \
	done; \
	exit $$status

# ------------------------------------------------------------------
# Floorplan, scan and spare targets of the placed levels
# ------------------------------------------------------------------

# check-floorplan-tile, on the tile's own placement, stands beside the
# layout's targets.
FLOORPLAN_TOP_DIR    = $(CHECKS_DIR)/floorplan_top
FLOORPLAN_TOP_DEF    = $(CHECK_TOP_DIR)/3_place.def
FLOORPLAN_TOP_ARGS   = --settings flow/top/settings.tcl --tile-settings flow/tile/settings.tcl \
                       --lef $(CHECK_TILE_DIR)/views/rbf_tile.lef --lef $(CHECK_TOP_DIR)/macro/fakeregfile_128x64.lef
FLOORPLAN_TILE_DIR   = $(CHECKS_DIR)/floorplan_tile
FLOORPLAN_TILE_DEF   = $(CHECK_TILE_DIR)/3_place.def
FLOORPLAN_TILE_ARGS  = --settings flow/tile/settings.tcl
FLOORPLAN_EDIT       = tests/cases/floorplan/edit_def.py

.PHONY: check-floorplan-top check-floorplan-bad-top check-floorplan-bad-tile
check-floorplan-top:
	$(PYTHON) scripts/check_floorplan.py --def $(FLOORPLAN_TOP_DEF) $(FLOORPLAN_TOP_ARGS)

# Each case of folder $(1) edits a copy of placed DEF $(2), which is
# checked with arguments $(3) in folder $(4). A case passes only when
# the check fails on the copy with every fault that the case expects,
# so a check that stops early on an unreadable file does not count.
define floorplan_bad_cases
	@mkdir -p $(4)
	@test -n "$(wildcard $(1)/*.case)" || (echo "$@: FAIL no cases in $(1)"; exit 1)
	@status=0; \
	for case in $(sort $(wildcard $(1)/*.case)); do \
	    name=$$(basename $$case .case); \
	    copy=$(4)/$$name.def; \
	    log=$(4)/$$name.log; \
	    sed -n 's/^expect  *//p' $$case > $(4)/$$name.expect; \
	    if [ ! -s $(4)/$$name.expect ]; then \
	        echo "$$name: FAIL the case expects no fault"; status=1; continue; \
	    fi; \
	    if ! $(PYTHON) $(FLOORPLAN_EDIT) --def $(2) --case $$case --output $$copy; then \
	        status=1; continue; \
	    fi; \
	    if $(PYTHON) scripts/check_floorplan.py --def $$copy $(3) > $$log 2>&1; then \
	        echo "$$name: FAIL the check passed, see $$log"; status=1; continue; \
	    fi; \
	    grep '^check_floorplan: FAIL' $$log; \
	    result=PASS; \
	    while read -r expected; do \
	        grep '^check_floorplan: FAIL' $$log | grep -q -F -- "$$expected" || \
	            { echo "$$name: no fault '$$expected'"; result=FAIL; status=1; }; \
	    done < $(4)/$$name.expect; \
	    echo "$$name: $$result, the check failed on the bad copy"; \
	    rm -f $$copy; \
	done; \
	exit $$status
endef

check-floorplan-bad-top:
	$(call floorplan_bad_cases,tests/cases/floorplan,$(FLOORPLAN_TOP_DEF),$(FLOORPLAN_TOP_ARGS),$(FLOORPLAN_TOP_DIR))

check-floorplan-bad-tile:
	$(call floorplan_bad_cases,tests/cases/floorplan_tile,$(FLOORPLAN_TILE_DEF),$(FLOORPLAN_TILE_ARGS),$(FLOORPLAN_TILE_DIR))

# ------------------------------------------------------------------
# Cell classes
# ------------------------------------------------------------------

# Each cell of a routed DEF takes a class by its name and master, and
# a cell that no rule names fails the check. The stage table reads the
# top's stage databases as the flow left them, each written out as DEF
# afresh, because a make rule on a database would rebuild the flow.
CELL_CLASSES_DIR   = $(CHECKS_DIR)/cell_classes
CELL_CLASS_STAGES  = $(CELL_CLASSES_DIR)/stages
CHECK_TILE_SYNTH  ?= build/synth/rbf_tile/rbf_tile.v
CHECK_TOP_SYNTH   ?= build/synth/rbf_top/rbf_top.v
CELL_CLASS_BLOCKS  = --block rbf_tile --block fakeregfile_128x64

# Columns of the stage table; the placement stage wrote its own DEF.
CELL_CLASS_COLUMNS = 3_1_global=$(CELL_CLASS_STAGES)/3_1_global.def 3_place=$(CHECK_TOP_DIR)/3_place.def \
                     4_1_cts=$(CELL_CLASS_STAGES)/4_1_cts.def 4_cts=$(CELL_CLASS_STAGES)/4_cts.def \
                     5_1_grt=$(CELL_CLASS_STAGES)/5_1_grt.def 6_final=$(CELL_CLASS_STAGES)/6_final.def \
                     final=$(CHECK_TOP_DIR)/final/rbf_top.def

.PHONY: cell-classes-top cell-classes-tile cell-classes-stages-top
cell-classes-top:
	@mkdir -p $(CELL_CLASSES_DIR)
	$(PYTHON) scripts/cell_classes.py --netlist $(CHECK_TOP_SYNTH) $(CELL_CLASS_BLOCKS) \
	    --output $(CELL_CLASSES_DIR)/rbf_top.txt routed=$(CHECK_TOP_DIR)/final/rbf_top.def

cell-classes-tile:
	@mkdir -p $(CELL_CLASSES_DIR)
	$(PYTHON) scripts/cell_classes.py --netlist $(CHECK_TILE_SYNTH) \
	    --output $(CELL_CLASSES_DIR)/rbf_tile.txt routed=$(CHECK_TILE_DIR)/final/rbf_tile.def

# Hold buffers of the routed top by capture clock, mode and path
# class, against the target of half of release 1.3's 3,644. The bad
# copy has every hold buffer renamed, so that none is found, and the
# over case sets the target one below the count; both must fail.
HOLD_BREAKDOWN = $(PYTHON) scripts/hold_breakdown.py --cells $(CELL_MODELS) \
                 --lef $(CHECK_TILE_DIR)/views/rbf_tile.lef --lef $(CHECK_TOP_DIR)/macro/fakeregfile_128x64.lef
HOLD_BUFFER_TARGET = 1822

.PHONY: hold-breakdown-top hold-breakdown-bad hold-breakdown-over
hold-breakdown-top: $(CELL_MODELS)
	@mkdir -p $(CELL_CLASSES_DIR)
	$(HOLD_BREAKDOWN) --netlist $(CHECK_TOP_DIR)/final/rbf_top.v --most $(HOLD_BUFFER_TARGET) \
	    --output $(CELL_CLASSES_DIR)/rbf_top_hold.txt

hold-breakdown-over: hold-breakdown-top
	@mkdir -p $(CELL_CLASSES_DIR)/bad
	count=$$(sed -n 's/^hold buffers: \([0-9]*\) on .*/\1/p' $(CELL_CLASSES_DIR)/rbf_top_hold.txt); \
	test -n "$$count" || { echo "hold-breakdown-over: no count in $(CELL_CLASSES_DIR)/rbf_top_hold.txt"; exit 1; }; \
	! $(HOLD_BREAKDOWN) --netlist $(CHECK_TOP_DIR)/final/rbf_top.v --most $$((count - 1)) > $(CELL_CLASSES_DIR)/bad/hold_over.log 2>&1
	grep '^hold breakdown: FAIL: [0-9]* hold buffers (target at most [0-9]*)' $(CELL_CLASSES_DIR)/bad/hold_over.log

hold-breakdown-bad: $(CELL_MODELS)
	@mkdir -p $(CELL_CLASSES_DIR)/bad
	sed -E 's/\bhold(_driver)?([0-9]+)\b/delay\2/g' $(CHECK_TOP_DIR)/final/rbf_top.v > $(CELL_CLASSES_DIR)/bad/rbf_top_renamed.v
	! $(HOLD_BREAKDOWN) --netlist $(CELL_CLASSES_DIR)/bad/rbf_top_renamed.v > $(CELL_CLASSES_DIR)/bad/hold.log 2>&1
	grep '^hold breakdown: FAIL: no hold buffer found' $(CELL_CLASSES_DIR)/bad/hold.log

# Setup at SS through the routed top's delay cells against the hold
# repair's setup margin, from the flow's timing report; copies with a
# cell below the margin and with the summary cut off must fail.
HOLD_CELLS_REPORT = $(CHECK_TOP_DIR)/reports/timing/func_slow.hold_cells_setup.txt
hold_cells_verdict = awk '/^delay_cells/ {cells = $$2} /^worst_setup_slack_ps/ {worst = $$2} \
    /^margin_ps/ {margin = $$2} /^below_margin/ {below = $$2} \
    END { if (cells == "" || worst == "" || margin == "" || below == "") { print "hold cells setup: FAIL: " FILENAME " lacks its summary"; exit 1 } \
          if (below > 0 || worst < margin) { printf "hold cells setup: FAIL: %d of %d delay cells below %s ps, worst %s ps\n", below, cells, margin, worst; exit 1 } \
          printf "hold cells setup: PASS: %d delay cells, worst setup %s ps against a margin of %s ps\n", cells, worst, margin }' $(1)

.PHONY: hold-cells-setup-top hold-cells-setup-bad
hold-cells-setup-top:
	@$(call hold_cells_verdict,$(HOLD_CELLS_REPORT))

hold-cells-setup-bad:
	@mkdir -p $(CELL_CLASSES_DIR)/bad
	sed -E 's/^(below_margin +)0$$/\13/; s/^(worst_setup_slack_ps +).*/\112.0/' $(HOLD_CELLS_REPORT) > $(CELL_CLASSES_DIR)/bad/hold_cells_below.txt
	head -n 2 $(HOLD_CELLS_REPORT) > $(CELL_CLASSES_DIR)/bad/hold_cells_cut.txt
	for case in below cut; do \
	    ! { $(call hold_cells_verdict,$(CELL_CLASSES_DIR)/bad/hold_cells_$$case.txt); } > $(CELL_CLASSES_DIR)/bad/hold_cells_$$case.log || \
	        { echo "hold-cells-setup-bad: FAIL the $$case copy was taken"; exit 1; }; \
	done
	grep '^hold cells setup: FAIL: 3 of [0-9]* delay cells below' $(CELL_CLASSES_DIR)/bad/hold_cells_below.log
	grep '^hold cells setup: FAIL: .* lacks its summary' $(CELL_CLASSES_DIR)/bad/hold_cells_cut.log

# Threshold mix of the routed top, with its delay cells and flops of
# the SRAM flavour; a copy with one inverter of that flavour must fail.
.PHONY: vt-mix-routed-top vt-mix-routed-tile vt-mix-routed-bad
vt-mix-routed-top:
	$(PYTHON) scripts/vt_mix.py $(CHECK_TOP_DIR)/final/rbf_top.v

vt-mix-routed-tile:
	$(PYTHON) scripts/vt_mix.py $(CHECK_TILE_NETLIST)

vt-mix-routed-bad:
	@mkdir -p $(CELL_CLASSES_DIR)/bad
	sed -E '0,/^(\s*)INVx1_ASAP7_75t_L /s//\1INVx1_ASAP7_75t_SRAM /' $(CHECK_TOP_DIR)/final/rbf_top.v > $(CELL_CLASSES_DIR)/bad/rbf_top_vt.v
	! cmp -s $(CHECK_TOP_DIR)/final/rbf_top.v $(CELL_CLASSES_DIR)/bad/rbf_top_vt.v
	! $(PYTHON) scripts/vt_mix.py $(CELL_CLASSES_DIR)/bad/rbf_top_vt.v > $(CELL_CLASSES_DIR)/bad/vt.log
	grep '^vt_mix: FAIL SRAM-flavour cells other than delay cells and scan flops: INVx1' $(CELL_CLASSES_DIR)/bad/vt.log

# Cell area of the tile by unit, class and flavour, for the scan
# netlist and the routed tile, with each unit's worst setup at SS.
# Each bad case must fail with the fault that its expect lines name.
TILE_AREA       = $(PYTHON) scripts/tile_area.py $(foreach lef,$(LAYOUT_LEFS),--lef $(lef))
TILE_AREA_CASES = tests/cases/tile_area
TILE_AREA_BAD   = $(CELL_CLASSES_DIR)/bad/tile_area
TILE_AREA_ENDS  = $(CHECK_TILE_DIR)/reports/timing/func_slow.setup_every_end.txt

.PHONY: tile-area tile-area-bad
tile-area:
	@mkdir -p $(CELL_CLASSES_DIR)
	$(TILE_AREA) --synth $(CHECK_TILE_SYNTH) --routed $(CHECK_TILE_NETLIST) --def $(CHECK_TILE_DIR)/final/rbf_tile.def \
	    --timing $(TILE_AREA_ENDS) --output $(CELL_CLASSES_DIR)/rbf_tile_area.txt

tile-area-bad:
	@rm -rf $(TILE_AREA_BAD) && mkdir -p $(TILE_AREA_BAD)
	@status=0; \
	for case in unknown_class.v hold_only.txt cut_line.txt; do \
	    case $$case in \
	        *.v) inputs="--synth $(TILE_AREA_CASES)/$$case" ;; \
	        *)   inputs="--synth $(CHECK_TILE_SYNTH) --timing $(TILE_AREA_CASES)/$$case" ;; \
	    esac; \
	    ! $(TILE_AREA) $$inputs > $(TILE_AREA_BAD)/$$case.log 2>&1 || \
	        { echo "$$case: FAIL the bad input was taken"; status=1; continue; }; \
	    sed -n 's@^\(#\|//\) expect  *@@p' $(TILE_AREA_CASES)/$$case > $(TILE_AREA_BAD)/$$case.expect; \
	    result=PASS; \
	    test -s $(TILE_AREA_BAD)/$$case.expect || { echo "$$case: the case expects no fault"; result=FAIL; }; \
	    while read -r expected; do \
	        grep '^tile_area: FAIL' $(TILE_AREA_BAD)/$$case.log | grep -q -F -- "$$expected" || \
	            { echo "$$case: no fault '$$expected'"; result=FAIL; }; \
	    done < $(TILE_AREA_BAD)/$$case.expect; \
	    echo "$$case: $$result, the script failed on the bad input"; \
	    test $$result = PASS || status=1; \
	done; \
	exit $$status

cell-classes-stages-top: TOOL_THREADS = $(CHECK_THREADS)
cell-classes-stages-top:
	@mkdir -p $(CELL_CLASS_STAGES)
	@for stage in 3_1_global 4_1_cts 4_cts 5_1_grt 6_final; do \
	    rm -f $(CELL_CLASS_STAGES)/$$stage.def; \
	    DATABASE=$(CHECK_TOP_DIR)/$$stage.odb DEF=$(CELL_CLASS_STAGES)/$$stage.def \
	        $(LAYOUT) scripts/database_def.tcl > $(CELL_CLASS_STAGES)/$$stage.log 2>&1 || \
	        { tail -5 $(CELL_CLASS_STAGES)/$$stage.log; exit 1; }; \
	done
	$(PYTHON) scripts/cell_classes.py --netlist $(CHECK_TOP_SYNTH) $(CELL_CLASS_BLOCKS) \
	    --output $(CELL_CLASSES_DIR)/rbf_top_stages.txt $(CELL_CLASS_COLUMNS)

# ------------------------------------------------------------------
# All of the above
# ------------------------------------------------------------------

# Every check runs, and the target fails if any of them did.
OWN_CHECKS    = scan-flush-tile scan-flush-top reset-xcheck flat-timing
CHECKS_MAKEFILE := $(firstword $(MAKEFILE_LIST))

.PHONY: own-checks
own-checks:
	@status=0; \
	for target in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$target || status=1; \
	done; \
	exit $$status

# ------------------------------------------------------------------
# Bump sites in the sign-off configuration
# ------------------------------------------------------------------

# Sign-off's static drop is fed at the bump sites that the top's grid
# script writes to its bump report; the configuration holds a copy,
# which must equal the build's. The bad case moves one site.
POWER_SOURCES_REPORT = $(CHECK_TOP_DIR)/reports/bump_sites.txt
POWER_SOURCES_CONFIG = signoff/rbf_top.common.toml
POWER_SOURCES_BAD    = $(CHECKS_DIR)/power_sources_bad

.PHONY: power-sources power-sources-bad
power-sources:
	@test -s $(POWER_SOURCES_REPORT) || { echo "power-sources: FAIL no bump report $(POWER_SOURCES_REPORT)"; exit 1; }
	@test $$(grep -c '^sources\.V' $(POWER_SOURCES_REPORT)) = 2 || { echo "power-sources: FAIL the bump report has no two source lines"; exit 1; }
	@diff <(grep '^sources\.V' $(POWER_SOURCES_REPORT)) <(grep '^sources\.V' $(POWER_SOURCES_CONFIG)) > /dev/null || \
	    { echo "power-sources: FAIL $(POWER_SOURCES_CONFIG) differs from $(POWER_SOURCES_REPORT)"; exit 1; }
	@echo "power-sources: PASS $$(grep -o '"M9"' $(POWER_SOURCES_REPORT) | wc -l) sources equal the bump report"

power-sources-bad:
	@mkdir -p $(POWER_SOURCES_BAD)
	sed -E '0,/\["M9", ([0-9]+)\./s//["M9", 1\1./' $(POWER_SOURCES_REPORT) > $(POWER_SOURCES_BAD)/bump_sites.txt
	! cmp -s $(POWER_SOURCES_REPORT) $(POWER_SOURCES_BAD)/bump_sites.txt
	! $(MAKE) --no-print-directory power-sources POWER_SOURCES_REPORT=$(POWER_SOURCES_BAD)/bump_sites.txt > $(POWER_SOURCES_BAD)/check.log 2>&1
	grep -q '^power-sources: FAIL .* differs from' $(POWER_SOURCES_BAD)/check.log
	@echo "power-sources-bad: PASS, the check failed on a moved site"

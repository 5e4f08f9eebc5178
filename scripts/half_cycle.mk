# ==================================================================
# half_cycle.mk
# Half-cycle core_clk paths of every level
# ==================================================================
#
# Included from the repository's Makefile after scripts/checks.mk,
# whose inputs, STA, PYTHON and CHECK_THREADS it takes.

HALF_DIR            = $(CHECKS_DIR)/half_cycle
HALF_LEVELS         = tile top flat
HALF_CORNERS        = slow fast
HALF_DUTIES         = duty noduty
HALF_TILE_LIB_SLOW ?= $(CHECK_TILE_DIR)/views/rbf_tile_SS.lib
HALF_TILE_LIB_FAST ?= $(CHECK_TILE_DIR)/views/rbf_tile_FF.lib
HALF_ENV            = HALF_TILE_NETLIST=$(CHECK_TILE_NETLIST) HALF_TILE_SPEF=$(CHECK_TILE_SPEF) \
                      HALF_TOP_NETLIST=$(CHECK_TOP_NETLIST) HALF_TOP_SPEF=$(CHECK_TOP_SPEF) \
                      HALF_BOUNDARY_SPEF=$(HALF_DIR)/boundary.spef

# One session of level $(1), corner $(2) and duty setting $(3) (duty or
# noduty), with more environment $(4), writing $(HALF_DIR)/$(5).txt and
# .log. It fails unless the session printed its PASS line.
define half_cycle_session
LEVEL=$(1) CORNER=$(2) SDC_NO_DUTY=$$(test $(3) = noduty && echo 1 || echo 0) \
    HALF_TILE_LIB=$$(test $(2) = fast && echo $(HALF_TILE_LIB_FAST) || echo $(HALF_TILE_LIB_SLOW)) \
    HALF_OUT=$(HALF_DIR) $(HALF_ENV) $(4) \
    $(STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/half_cycle.tcl > $(HALF_DIR)/$(5).log 2>&1; \
grep '^half cycle: [A-Z]' $(HALF_DIR)/$(5).log || echo "half cycle: FAIL: $(5) ended without a result, see $(HALF_DIR)/$(5).log"; \
grep -q '^half cycle: PASS' $(HALF_DIR)/$(5).log
endef

# ------------------------------------------------------------------
# Every level, corner and duty setting
# ------------------------------------------------------------------

# The flat sessions take the wires across the tile edge from both
# levels' parasitics, stitched as for the flat timing. Without them the
# flat sessions name the missing file.
.PHONY: half-cycle
half-cycle:
	@mkdir -p $(HALF_DIR)
	@rm -f $(HALF_DIR)/*.txt $(HALF_DIR)/*.log $(HALF_DIR)/boundary.spef
	-$(PYTHON) scripts/stitch_spef.py --top $(CHECK_TOP_SPEF) --tile $(CHECK_TILE_SPEF) \
	    --output $(HALF_DIR)/boundary.spef > $(HALF_DIR)/stitch.log 2>&1
	@status=0; \
	printf "%-14s %s\n%-14s %s\n\n" tile $(CHECK_TILE_NETLIST) top $(CHECK_TOP_NETLIST) > $(HALF_DIR)/summary.txt; \
	printf "%-5s %-6s %-6s %-4s %9s %9s %9s %9s  %s\n" level corner check duty "r>f ends" "r>f ps" "f>r ends" "f>r ps" result \
	    >> $(HALF_DIR)/summary.txt; \
	for level in $(HALF_LEVELS); do \
	    for corner in $(HALF_CORNERS); do \
	        for duty in $(HALF_DUTIES); do \
	            run=$${level}_$${corner}_$$duty; \
	            { $(call half_cycle_session,$$level,$$corner,$$duty,,$$run); } || status=1; \
	            sed -n 's/^summary  //p' $(HALF_DIR)/$$run.txt 2>/dev/null | grep . >> $(HALF_DIR)/summary.txt || \
	                printf "%-5s %-6s %-6s %-4s %39s  %s\n" $$level $$corner - $$duty "" "FAIL, see $$run.log" >> $(HALF_DIR)/summary.txt; \
	        done; \
	    done; \
	done; \
	cat $(HALF_DIR)/summary.txt; \
	exit $$status

# ------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------

# Each must fail with the faults it expects: the top with a duty term
# of 30% of the period, which breaks its half-cycle paths, the top with
# every opposite-edge path taken out, so that none is found, the tile
# with read outputs whose budget leaves the duty term out, and the top
# with its parasitics missing.
HALF_BAD_DIR   = $(CHECKS_DIR)/half_cycle/bad
HALF_BAD_CASES = tests/cases/half_cycle

.PHONY: half-cycle-bad
half-cycle-bad: HALF_DIR = $(HALF_BAD_DIR)
half-cycle-bad:
	@rm -rf $(HALF_BAD_DIR) && mkdir -p $(HALF_BAD_DIR)
	@echo "missing input $(HALF_BAD_DIR)/missing.spef" > $(HALF_BAD_DIR)/missing_spef.expect
	@status=0; \
	for case in wide_duty no_half_cycle tile_budget missing_spef; do \
	    level=top; test $$case = tile_budget && level=tile; \
	    if [ $$case = missing_spef ]; then \
	        ! { $(call half_cycle_session,top,slow,duty,HALF_TOP_SPEF=$(HALF_BAD_DIR)/missing.spef,$$case); } || \
	            { echo "$$case: FAIL the check passed"; status=1; continue; }; \
	    else \
	        ! { $(call half_cycle_session,$$level,slow,duty,HALF_EXTRA_SDC=$(HALF_BAD_CASES)/$$case.sdc,$$case); } || \
	            { echo "$$case: FAIL the check passed"; status=1; continue; }; \
	        sed -n 's/^# expect  *//p' $(HALF_BAD_CASES)/$$case.sdc > $(HALF_BAD_DIR)/$$case.expect; \
	    fi; \
	    result=PASS; \
	    test -s $(HALF_BAD_DIR)/$$case.expect || { echo "$$case: the case expects no fault"; result=FAIL; }; \
	    while read -r expected; do \
	        grep '^half cycle: FAIL' $(HALF_BAD_DIR)/$$case.log | grep -q -F -- "$$expected" || \
	            { echo "$$case: no fault '$$expected'"; result=FAIL; }; \
	    done < $(HALF_BAD_DIR)/$$case.expect; \
	    echo "$$case: $$result, the check failed on the bad input"; \
	    test $$result = PASS || status=1; \
	done; \
	exit $$status

# ==================================================================
# grade.mk
# Routed builds timed at another core_clk period
# ==================================================================
#
# Included from the repository's Makefile after tools/tools.mk and
# scripts/checks.mk. The targets read the builds as the flow left them
# and rebuild nothing; a missing input fails the session that needs it.
# A build passes the grade only with setup met at slow and hold at fast.

# The 1.125 GHz grade moves core_clk alone. The front end's bit rate,
# one eighth of the core clock, reaches the block on the element bus in
# core_clk cycles and has no clock of its own. cmd_clk stays at 4.0 ns.
GRADE_PERIOD        ?= 888.8
GRADE_THREADS       ?= 4
GRADE_TILE_DIR      ?= $(TILE_DIR)
GRADE_TOP_DIR       ?= $(TOP_DIR)
GRADE_TILE_LIB      ?= $(GRADE_TILE_DIR)/views/rbf_tile_SS.lib
GRADE_TILE_LIB_FAST ?= $(GRADE_TILE_DIR)/views/rbf_tile_FF.lib
GRADE_OUT           ?= build/grade
GRADE_CORNERS        = slow fast

# The flat sessions take the boundary register list and the stitched
# parasitics that flat-timing wrote for the same build.
GRADE_FLAT_INPUTS ?= $(FLAT_DIR)

GRADE_SUMMARY = $(PYTHON) scripts/grade_summary.py --period $(GRADE_PERIOD)

.PHONY: grade-timing-tile grade-timing-top grade-timing-flat grade-summary-bad

grade-timing-tile grade-timing-top: TOOL_THREADS = $(GRADE_THREADS)

# ------------------------------------------------------------------
# Tile and top, each on its own
# ------------------------------------------------------------------

# Setup at slow and hold at fast of level $(1), design $(2), from build
# folder $(3) with the environment $(4), then the tables
define grade_level
	@mkdir -p $(GRADE_OUT)
	for corner in $(GRADE_CORNERS); do \
	    LEVEL=$(1) CORNER=$$corner PERIOD=$(GRADE_PERIOD) BUILD_DIR=$(3) OUT=$(GRADE_OUT) $(4) \
	        $(LAYOUT) flow/common/grade_timing.tcl > $(GRADE_OUT)/$(2)_$$corner.log 2>&1 || \
	        { tail -20 $(GRADE_OUT)/$(2)_$$corner.log; exit 1; }; \
	done
	$(GRADE_SUMMARY) $(foreach corner,$(GRADE_CORNERS),$(GRADE_OUT)/$(2)_$(corner).txt) \
	    --output $(GRADE_OUT)/$(2)_summary.txt
endef

grade-timing-tile:
	$(call grade_level,tile,rbf_tile,$(GRADE_TILE_DIR),)

grade-timing-top:
	$(call grade_level,top,rbf_top,$(GRADE_TOP_DIR),TILE_LIB=$(GRADE_TILE_LIB) TILE_LIB_FAST=$(GRADE_TILE_LIB_FAST))

# ------------------------------------------------------------------
# Both levels flat
# ------------------------------------------------------------------

GRADE_FLAT_DIR      = $(GRADE_OUT)/flat
GRADE_FLAT_VIEWS    = $(GRADE_TOP_DIR)/final/rbf_top.v $(GRADE_TOP_DIR)/final/rbf_top.spef \
                      $(GRADE_TILE_DIR)/final/rbf_tile.v $(GRADE_TILE_DIR)/final/rbf_tile.spef
GRADE_FLAT_BOUNDARY = $(GRADE_FLAT_INPUTS)/boundary_registers.txt $(GRADE_FLAT_INPUTS)/boundary.spef
GRADE_FLAT_ENV      = FLAT_TOP_NETLIST=$(word 1,$(GRADE_FLAT_VIEWS)) FLAT_TOP_SPEF=$(word 2,$(GRADE_FLAT_VIEWS)) \
                      FLAT_TILE_NETLIST=$(word 3,$(GRADE_FLAT_VIEWS)) FLAT_TILE_SPEF=$(word 4,$(GRADE_FLAT_VIEWS)) \
                      FLAT_BOUNDARY=$(word 1,$(GRADE_FLAT_BOUNDARY)) FLAT_BOUNDARY_SPEF=$(word 2,$(GRADE_FLAT_BOUNDARY)) \
                      FLAT_OUT=$(GRADE_FLAT_DIR)

# make signoff runs flat-timing among the own checks ahead of this
# target. It is not a prerequisite, so that a flat-timing failure at the
# design's period still lets the grade be timed; a boundary list or
# stitched SPEF older than the routed views is refused instead. The
# tables come from the reports that grade_flat.tcl adds beside the flat
# ones.
grade-timing-flat:
	@for boundary in $(GRADE_FLAT_BOUNDARY); do \
	    for view in $(GRADE_FLAT_VIEWS); do \
	        test $$boundary -nt $$view || \
	            { echo "grade-timing-flat: FAIL $$boundary is missing or older than $$view, run make flat-timing on this build first"; exit 1; }; \
	    done; \
	done
	@mkdir -p $(GRADE_FLAT_DIR) && rm -f $(GRADE_FLAT_DIR)/grade_func_*.txt
	@status=0; \
	for corner in $(GRADE_CORNERS); do \
	    log=$(GRADE_FLAT_DIR)/func_$$corner.log; \
	    MODE=func CORNER=$$corner GRADE_PERIOD=$(GRADE_PERIOD) $(GRADE_FLAT_ENV) \
	        $(STA) -no_init -no_splash -threads $(GRADE_THREADS) -exit scripts/grade_flat.tcl > $$log 2>&1; \
	    grep '^grade flat: core_clk' $$log && \
	    grep -E '^flat timing: (PASS|FAIL): func [a-z]+: (setup|hold) WNS' $$log && \
	    grep -E '^(setup|hold) +(all|crossing) ' $(GRADE_FLAT_DIR)/func_$$corner.txt || \
	    { echo "grade-timing-flat: FAIL func $$corner gave no slack at $(GRADE_PERIOD) ps, see $$log"; status=1; }; \
	done; \
	exit $$status
	$(GRADE_SUMMARY) $(foreach corner,$(GRADE_CORNERS),$(GRADE_FLAT_DIR)/grade_func_$(corner).txt) \
	    --output $(GRADE_OUT)/flat_summary.txt

# ------------------------------------------------------------------
# Bad inputs of the tables
# ------------------------------------------------------------------

# Copies of the tile's reports must all be refused: the setup report
# cut in half, with a path step renamed and with a negative worst slack,
# and the hold report with a negative worst slack.
GRADE_BAD         = $(GRADE_OUT)/bad
GRADE_SAMPLE      = $(GRADE_OUT)/rbf_tile_slow.txt
GRADE_SAMPLE_HOLD = $(GRADE_OUT)/rbf_tile_fast.txt

grade-summary-bad:
	@test -s $(GRADE_SAMPLE) && test -s $(GRADE_SAMPLE_HOLD) || \
	    { echo "grade-summary-bad: FAIL no $(GRADE_SAMPLE) or $(GRADE_SAMPLE_HOLD), run make grade-timing-tile first"; exit 1; }
	rm -rf $(GRADE_BAD) && mkdir -p $(GRADE_BAD)
	head -n $$(( $$(wc -l < $(GRADE_SAMPLE)) / 2 )) $(GRADE_SAMPLE) > $(GRADE_BAD)/truncated.txt
	sed '0,/data arrival time/s//data arrival moment/' $(GRADE_SAMPLE) > $(GRADE_BAD)/renamed_step.txt
	sed 's/^setup_wns_ps .*/setup_wns_ps   -0.500/' $(GRADE_SAMPLE) > $(GRADE_BAD)/setup_missed.txt
	sed 's/^hold_wns_ps .*/hold_wns_ps    -0.500/' $(GRADE_SAMPLE_HOLD) > $(GRADE_BAD)/hold_missed.txt
	for case in renamed_step setup_missed; do ! cmp -s $(GRADE_SAMPLE) $(GRADE_BAD)/$$case.txt || exit 1; done
	! cmp -s $(GRADE_SAMPLE_HOLD) $(GRADE_BAD)/hold_missed.txt
	for case in truncated renamed_step setup_missed hold_missed; do \
	    ! $(GRADE_SUMMARY) $(GRADE_BAD)/$$case.txt > $(GRADE_BAD)/$$case.log 2>&1 || \
	        { echo "grade-summary-bad: FAIL the tables took $$case.txt"; exit 1; }; \
	done
	grep -E '^grade_summary: FAIL .*sections missing: (.*, )?end ' $(GRADE_BAD)/truncated.log
	grep "^grade_summary: FAIL .*path step not understood: 'data arrival moment'" $(GRADE_BAD)/renamed_step.log
	grep "^grade_summary: FAIL rbf_tile setup at slow: WNS -0.5 ps, .* at $(GRADE_PERIOD) ps" $(GRADE_BAD)/setup_missed.log
	grep "^grade_summary: FAIL rbf_tile hold at fast: WNS -0.5 ps, .* at $(GRADE_PERIOD) ps" $(GRADE_BAD)/hold_missed.log

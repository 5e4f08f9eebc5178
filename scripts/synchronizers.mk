# ==================================================================
# synchronizers.mk
# Synchronizer structure and MTBF of the routed top
# ==================================================================

# Included after scripts/checks.mk, whose inputs it reads. Two timer
# sessions run side by side, each with CHECK_THREADS threads.
SYNC_DIR      = $(CHECKS_DIR)/synchronizers
SYNC_BAD_DIR  = $(CHECKS_DIR)/synchronizers-bad
SYNC_FIT     ?= build/metastability/fit.json
SYNC_RATES    = scripts/synchronizer_rates.toml
SYNC_TIMER   ?= openroad -threads $(CHECK_THREADS) -no_splash -exit
SYNC_CASES    = tests/cases/synchronizers
SYNC_TOP_DEF ?= $(CHECK_TOP_DIR)/final/rbf_top.def
SYNC_VIEWS    = SYNC_SPEF=$(CHECK_TOP_SPEF) SYNC_RAM_LEF=$(CHECK_TOP_DIR)/macro/fakeregfile_128x64.lef \
                SYNC_TILE_LEF=$(CHECK_TILE_DIR)/views/rbf_tile.lef

# Timer tables of DEF $(1) in folder $(2), setup at SS and hold at FF,
# as a part of a shell line that sets status on a failure. A session
# that stops leaves a table without its last line, which the verdict
# fails too.
sync_tables = mkdir -p $(2); rm -f $(2)/slow.txt $(2)/fast.txt; \
    SYNC_CORNER=slow SYNC_DEF=$(1) SYNC_TILE_LIB=$(CHECK_TILE_DIR)/views/rbf_tile_SS.lib SYNC_TABLE=$(2)/slow.txt \
        $(SYNC_VIEWS) $(SYNC_TIMER) scripts/synchronizers.tcl > $(2)/slow.log 2>&1 & slow=$$!; \
    SYNC_CORNER=fast SYNC_DEF=$(1) SYNC_TILE_LIB=$(CHECK_TILE_DIR)/views/rbf_tile_FF.lib SYNC_TABLE=$(2)/fast.txt \
        $(SYNC_VIEWS) $(SYNC_TIMER) scripts/synchronizers.tcl > $(2)/fast.log 2>&1 & fast=$$!; \
    wait $$slow || { echo "synchronizers: FAIL: the slow session stopped with status $$?, see $(2)/slow.log"; status=1; }; \
    wait $$fast || { echo "synchronizers: FAIL: the fast session stopped with status $$?, see $(2)/fast.log"; status=1; }

# Verdict on the tables of folder $(1) with fit $(2), reported in $(3)
sync_verdict = $(PYTHON) scripts/sync_mtbf.py --setup $(1)/slow.txt --hold $(1)/fast.txt --rates $(SYNC_RATES) \
               --fit $(2) --report $(3)

.PHONY: synchronizers synchronizers-bad
synchronizers:
	@status=0; \
	$(call sync_tables,$(SYNC_TOP_DEF),$(SYNC_DIR)); \
	$(call sync_verdict,$(SYNC_DIR),$(SYNC_FIT),$(SYNC_DIR)/synchronizers.txt) || status=1; \
	exit $$status

# Each bad case must fail with its own message. Copies with a buffer
# between two core_clk stages and with a later stage on another leaf
# come from the routed top; a fit with tau at 40 ps, a fit with a case
# that does not hold and a missing fit are judged on the tables of the
# top as it is.
sync_expect = grep '^synchronizers: FAIL' $(1) | grep -qF -- "$(2)"

synchronizers-bad:
	@rm -rf $(SYNC_BAD_DIR)
	@$(call sync_tables,$(SYNC_TOP_DEF),$(SYNC_BAD_DIR)/base); \
	for case in buffer leaf; do \
	    SYNC_DEF=$(SYNC_TOP_DEF) $(SYNC_VIEWS) BAD_CASE=$$case BAD_DEF=$(SYNC_BAD_DIR)/$$case.def \
	        BAD_EXPECT=$(SYNC_BAD_DIR)/$$case.expect $(SYNC_TIMER) $(SYNC_CASES)/bad_copy.tcl \
	        > $(SYNC_BAD_DIR)/$$case.copy.log 2>&1 || \
	        { echo "$$case: FAIL the copy was not made, see $(SYNC_BAD_DIR)/$$case.copy.log"; exit 1; }; \
	    $(call sync_tables,$(SYNC_BAD_DIR)/$$case.def,$(SYNC_BAD_DIR)/$$case); \
	    rm -f $(SYNC_BAD_DIR)/$$case.def; \
	done
	@echo "missing metastability fit $(SYNC_BAD_DIR)/absent/fit.json" > $(SYNC_BAD_DIR)/absent.expect
	@echo "that its share of the chip's target needs (tau 40.0 ps" > $(SYNC_BAD_DIR)/tau.expect
	@echo "the fit of DFFASRHQNx1_ASAP7_75t_L_rise does not hold" > $(SYNC_BAD_DIR)/unfit.expect
	@status=0; \
	for case in buffer leaf tau unfit absent; do \
	    case $$case in \
	        buffer|leaf) tables=$(SYNC_BAD_DIR)/$$case; fit=$(SYNC_CASES)/fit_fixture.json ;; \
	        tau)         tables=$(SYNC_BAD_DIR)/base; fit=$(SYNC_CASES)/fit_slow_tau.json ;; \
	        unfit)       tables=$(SYNC_BAD_DIR)/base; fit=$(SYNC_CASES)/fit_not_holding.json ;; \
	        absent)      tables=$(SYNC_BAD_DIR)/base; fit=$(SYNC_BAD_DIR)/absent/fit.json ;; \
	    esac; \
	    log=$(SYNC_BAD_DIR)/$$case.log; \
	    expected=$$(cat $(SYNC_BAD_DIR)/$$case.expect); \
	    if $(call sync_verdict,$$tables,$$fit,$(SYNC_BAD_DIR)/$$case.txt) > $$log 2>&1; then \
	        echo "$$case: FAIL the check passed, see $$log"; status=1; \
	    elif $(call sync_expect,$$log,$$expected); then \
	        grep '^synchronizers: FAIL' $$log | grep -F -- "$$expected"; \
	        echo "$$case: PASS, the check failed on the bad case"; \
	    else \
	        echo "$$case: FAIL no fault '$$expected', see $$log"; status=1; \
	    fi; \
	done; \
	exit $$status

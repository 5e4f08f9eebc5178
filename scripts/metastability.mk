# ==================================================================
# metastability.mk
# Synchronizer flops' tau and window at SS
# ==================================================================

PYTHON                 ?= python3
METASTABILITY_OUT      ?= build/metastability
METASTABILITY_KIT      ?= $(or $(PDK_ROOT),/opt/pdk)
METASTABILITY_LIBERTY  ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lib/NLDM
METASTABILITY_SETTINGS ?= scripts/metastability/flops.json
METASTABILITY_JOBS     ?= 4
METASTABILITY_CASES     = tests/cases/metastability

METASTABILITY_SWEEP = $(PYTHON) scripts/metastability/characterize.py --jobs $(METASTABILITY_JOBS)
METASTABILITY_FIT   = $(PYTHON) scripts/metastability/fit.py --liberty-dir $(METASTABILITY_LIBERTY)

.PHONY: metastability metastability-bad

# ------------------------------------------------------------------
# Sweep and fit
# ------------------------------------------------------------------

metastability:
	rm -rf $(METASTABILITY_OUT)/sweep
	$(METASTABILITY_SWEEP) --settings $(METASTABILITY_SETTINGS) --kit $(METASTABILITY_KIT) \
	    --out $(METASTABILITY_OUT)/sweep
	$(METASTABILITY_FIT) --settings $(METASTABILITY_SETTINGS) --sweep $(METASTABILITY_OUT)/sweep \
	    --json $(METASTABILITY_OUT)/fit.json --table $(METASTABILITY_OUT)/fit.txt

# ------------------------------------------------------------------
# Inputs that must fail
# ------------------------------------------------------------------

# A kit path without the models, a PATH without the simulator, a window
# too short for the points near the setup point to settle, a sweep whose
# points alternate by 3 ps, as loose tolerances would give, and master
# sweeps with the same alternation and a master still balanced at the end
metastability-bad:
	@mkdir -p $(METASTABILITY_OUT)/bad
	! $(METASTABILITY_SWEEP) --settings $(METASTABILITY_SETTINGS) --kit $(METASTABILITY_OUT)/bad/no-kit \
	    --out $(METASTABILITY_OUT)/bad/no-kit > $(METASTABILITY_OUT)/bad/no-kit.log 2>&1
	grep '^metastability: FAIL: missing .*7nm_SS.pm' $(METASTABILITY_OUT)/bad/no-kit.log
	! env PATH=/usr/bin:/bin $(METASTABILITY_SWEEP) --settings $(METASTABILITY_SETTINGS) --kit $(METASTABILITY_KIT) \
	    --out $(METASTABILITY_OUT)/bad/no-simulator > $(METASTABILITY_OUT)/bad/no-simulator.log 2>&1
	grep '^metastability: FAIL: missing ngspice on PATH' $(METASTABILITY_OUT)/bad/no-simulator.log
	! $(METASTABILITY_SWEEP) --settings $(METASTABILITY_CASES)/unresolved.json --kit $(METASTABILITY_KIT) \
	    --out $(METASTABILITY_OUT)/bad/unresolved > $(METASTABILITY_OUT)/bad/unresolved.log 2>&1
	grep '^metastability: FAIL: .*unresolved' $(METASTABILITY_OUT)/bad/unresolved.log
	! $(METASTABILITY_FIT) --settings $(METASTABILITY_CASES)/jitter/flops.json --sweep $(METASTABILITY_CASES)/jitter \
	    --json $(METASTABILITY_OUT)/bad/jitter.json --table $(METASTABILITY_OUT)/bad/jitter.txt \
	    > $(METASTABILITY_OUT)/bad/jitter.log 2>&1
	grep '^metastability fit: FAIL: .*no 8 neighbouring points fit a line' $(METASTABILITY_OUT)/bad/jitter.log
	! $(METASTABILITY_FIT) --settings $(METASTABILITY_CASES)/master/flops.json --sweep $(METASTABILITY_CASES)/master \
	    --json $(METASTABILITY_OUT)/bad/master.json --table $(METASTABILITY_OUT)/bad/master.txt \
	    > $(METASTABILITY_OUT)/bad/master.log 2>&1
	grep '^metastability fit: FAIL: .*_rise: captured side: no 8 neighbouring points fit a line' $(METASTABILITY_OUT)/bad/master.log
	grep '^metastability fit: FAIL: .*_release: missed side offset 1e-15 s master unresolved' $(METASTABILITY_OUT)/bad/master.log

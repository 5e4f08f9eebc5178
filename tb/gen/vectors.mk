# ==================================================================
# vectors.mk
# Testbench vectors regenerated, compared and run at a second grade
# ==================================================================
#
# Included from the repository's Makefile. Every target writes under
# $(GEN_DIR) and leaves tb/vectors as it is.

PYTHON        ?= python3
GEN_DIR       ?= build/gen
GEN_JOBS      ?= 4
GENERATOR      = tb/gen/make_vectors.py
GENERATOR_ALL  = $(GENERATOR) tb/gen/timeline.py model/rbf_model.py

.PHONY: vectors-check vectors-check-bad line-hold-check grade-bench grade-bench-bad grade-cases grade-cases-bad

# Generator run into folder $(1), with options $(2) and log $(3)
define generate
	rm -rf $(1) && mkdir -p $(1)
	$(PYTHON) $(GENERATOR) --out $(1) --jobs $(GEN_JOBS) $(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
	head -1 $(3)
endef

# ------------------------------------------------------------------
# Vectors at the design's period
# ------------------------------------------------------------------

VECTORS_DESIGN = signoff/designs/rbf_top.json
VECTORS_OUT    = $(GEN_DIR)/vectors
VECTORS_BAD    = $(GEN_DIR)/vectors-bad

# Bit-for-bit comparison of folder $(1) with $(2), reported as $(3)
compare_vectors = diff -r $(1) $(2) > $(GEN_DIR)/$(3).diff \
    && echo "$(3): PASS $$(ls $(1) | wc -l) files of $(1) equal to $(2)" \
    || { echo "$(3): FAIL $(1) differs from $(2)"; diff -rq $(1) $(2) | head -20; head -20 $(GEN_DIR)/$(3).diff; false; }

vectors-check:
	$(call generate,$(VECTORS_OUT),--design $(VECTORS_DESIGN),$(GEN_DIR)/vectors.log)
	@$(call compare_vectors,$(VECTORS_OUT),tb/vectors,vectors-check)

# The same comparison against a copy of tb/vectors with one bit of one
# expected sample flipped must fail and name that file.
vectors-check-bad: vectors-check
	rm -rf $(VECTORS_BAD) && cp -r tb/vectors $(VECTORS_BAD)
	perl -pi -e 's/([0-9A-F])$$/sprintf("%X", hex($$1) ^ 1)/e if $$. == 1000' $(VECTORS_BAD)/workload_exp.hex
	! cmp -s tb/vectors/workload_exp.hex $(VECTORS_BAD)/workload_exp.hex
	@! { $(call compare_vectors,$(VECTORS_OUT),$(VECTORS_BAD),vectors-check); } > $(GEN_DIR)/vectors-check-bad.log || \
	    { cat $(GEN_DIR)/vectors-check-bad.log; echo "vectors-check-bad: FAIL the flipped copy was taken"; exit 1; }
	cat $(GEN_DIR)/vectors-check-bad.log
	grep -q "^vectors-check: FAIL" $(GEN_DIR)/vectors-check-bad.log
	grep -q "^Files .*/workload_exp.hex and .*/workload_exp.hex differ" $(GEN_DIR)/vectors-check-bad.log
	@echo "vectors-check-bad: PASS the copy with one flipped bit was refused"

# ------------------------------------------------------------------
# Own case of the line command pushed inside a line-start hold
# ------------------------------------------------------------------

# The design's period and the 1.125 GHz grade, a vector folder each
LINE_HOLD_PERIODS ?= 0.8333 0.8888
LINE_HOLD_CASE     = tests/cases/line_hold
LINE_HOLD_OUT      = $(GEN_DIR)/line_hold
LINE_HOLD_CHECKS   = $(addprefix line-hold-check-,$(LINE_HOLD_PERIODS))

.PHONY: $(LINE_HOLD_CHECKS)

line-hold-check: $(LINE_HOLD_CHECKS)

$(LINE_HOLD_CHECKS): line-hold-check-%:
	rm -rf $(LINE_HOLD_OUT)/$* && mkdir -p $(LINE_HOLD_OUT)/$*
	$(PYTHON) $(LINE_HOLD_CASE)/make_case.py --period $* --out $(LINE_HOLD_OUT)/$* > $(LINE_HOLD_OUT)/$*.log 2>&1 || \
	    { tail -20 $(LINE_HOLD_OUT)/$*.log; exit 1; }
	sed -n 2p $(LINE_HOLD_OUT)/$*.log
	@$(call compare_vectors,$(LINE_HOLD_OUT)/$*,$(LINE_HOLD_CASE)/$*,line-hold-check-$*)

# ------------------------------------------------------------------
# Testbench at the second grade
# ------------------------------------------------------------------

# The testbench takes its period from the design descriptions and its
# vectors from tb/vectors under its own root, so it runs from a scratch
# root that holds copies of both for the grade.
GRADE_BENCH_PERIOD ?= 0.8888
GRADE_BENCH_ROOT    = $(GEN_DIR)/grade/root

# The grade's vectors must equal those of the release signed off at
# 1.125 GHz, taken from its commit. GRADE_BENCH_RELEASE= leaves the
# comparison out, for a run at another period.
GRADE_BENCH_RELEASE   ?= fc63a5b
GRADE_BENCH_REFERENCE = $(GEN_DIR)/grade/release

grade-bench:
	$(PYTHON) scripts/grade_bench.py --period $(GRADE_BENCH_PERIOD) --root $(GRADE_BENCH_ROOT)
	$(call generate,$(GRADE_BENCH_ROOT)/tb/vectors,--design $(GRADE_BENCH_ROOT)/signoff/designs/rbf_top.json,$(GEN_DIR)/grade/vectors.log)
ifneq ($(GRADE_BENCH_RELEASE),)
	rm -rf $(GRADE_BENCH_REFERENCE) && mkdir -p $(GRADE_BENCH_REFERENCE)
	git archive $(GRADE_BENCH_RELEASE) tb/vectors | tar -x -C $(GRADE_BENCH_REFERENCE)
	@$(call compare_vectors,$(GRADE_BENCH_ROOT)/tb/vectors,$(GRADE_BENCH_REFERENCE)/tb/vectors,grade-bench)
else
	@echo "grade-bench: vectors at $(GRADE_BENCH_PERIOD) ns not compared with a release"
endif
	cd $(GRADE_BENCH_ROOT) && $(PYTHON) tb/run.py --jobs $(GEN_JOBS)

# The comparison against a copy of the release's vectors whose workload
# stimulus is the design period's must fail and name that file.
GRADE_BENCH_BAD = $(GEN_DIR)/grade/release-bad

grade-bench-bad:
	@test -d $(GRADE_BENCH_ROOT)/tb/vectors && test -d $(GRADE_BENCH_REFERENCE)/tb/vectors || \
	    { echo "grade-bench-bad: FAIL no vectors of grade-bench, run make grade-bench first"; exit 1; }
	rm -rf $(GRADE_BENCH_BAD) && cp -r $(GRADE_BENCH_REFERENCE)/tb/vectors $(GRADE_BENCH_BAD)
	cp tb/vectors/workload_stim.hex $(GRADE_BENCH_BAD)/workload_stim.hex
	! cmp -s $(GRADE_BENCH_REFERENCE)/tb/vectors/workload_stim.hex $(GRADE_BENCH_BAD)/workload_stim.hex
	@! { $(call compare_vectors,$(GRADE_BENCH_ROOT)/tb/vectors,$(GRADE_BENCH_BAD),grade-bench); } > $(GEN_DIR)/grade-bench-bad.log || \
	    { cat $(GEN_DIR)/grade-bench-bad.log; echo "grade-bench-bad: FAIL the edited copy was taken"; exit 1; }
	cat $(GEN_DIR)/grade-bench-bad.log
	grep -q "^Files .*/workload_stim.hex and .*/workload_stim.hex differ" $(GEN_DIR)/grade-bench-bad.log
	@echo "grade-bench-bad: PASS the copy with the design period's workload stimulus was refused"

# ------------------------------------------------------------------
# Scenario cases across the grades
# ------------------------------------------------------------------

# Periods in ns, the design's first and the 1.125 GHz grade last
GRADE_CASE_PERIODS ?= 0.8333 0.8611 0.8888
GRADE_CASES         = $(GEN_DIR)/cases
GRADE_CASE_FILES    = $(foreach period,$(GRADE_CASE_PERIODS),$(GRADE_CASES)/$(period).json)

$(GRADE_CASES)/%.json: $(GENERATOR_ALL)
	$(call generate,$(GRADE_CASES)/$*,--period $* --cases $@,$(GRADE_CASES)/$*.log)

# One generator at a time, each on $(GEN_JOBS) cores
.NOTPARALLEL: grade-cases grade-cases-bad

grade-cases: $(GRADE_CASE_FILES)
	$(PYTHON) tb/gen/compare_cases.py $^

# Copies of the grade's cases, one without the waiting write that either
# outcome may follow and one without the line race that either side may
# take, must both be refused.
GRADE_CASES_BAD  = $(GRADE_CASES)/bad
GRADE_CASES_LAST = $(lastword $(GRADE_CASE_FILES))

grade-cases-bad: $(GRADE_CASE_FILES)
	rm -rf $(GRADE_CASES_BAD) && mkdir -p $(GRADE_CASES_BAD)
	sed '/"waiting": \[$$/,/\]/{/"either",/d}' $(GRADE_CASES_LAST) > $(GRADE_CASES_BAD)/waiting.json
	sed '/"races": \[$$/,/\]/{/"either",/d}' $(GRADE_CASES_LAST) > $(GRADE_CASES_BAD)/races.json
	for case in waiting races; do \
	    ! cmp -s $(GRADE_CASES_LAST) $(GRADE_CASES_BAD)/$$case.json || exit 1; \
	    ! $(PYTHON) tb/gen/compare_cases.py $(firstword $^) $(GRADE_CASES_BAD)/$$case.json > $(GRADE_CASES_BAD)/$$case.log || \
	        { echo "grade-cases-bad: FAIL the cases took $$case.json"; exit 1; }; \
	    grep '^compare_cases: FAIL' $(GRADE_CASES_BAD)/$$case.log; \
	done
	grep -q '^compare_cases: FAIL reset_cmd waiting: .*, \["lost", "taken"\] at ' $(GRADE_CASES_BAD)/waiting.log
	grep -q '^compare_cases: FAIL line_race races: .*, \["next", "this"\] at ' $(GRADE_CASES_BAD)/races.log
	@echo "grade-cases-bad: PASS both copies were refused"

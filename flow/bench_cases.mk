# ----------------------------------------------------------------------------
# bench_cases.mk  Sign-off bench on planted faults of a release
# ----------------------------------------------------------------------------

# Each case of the table is a copy of a level's sources with one planted
# fault, or with the RTL of an older release, run through the sign-off
# bench, and then its targeted run or loop part alone, with the bench that
# sign-off built or in the simulator under a wrapper bench of the copy.
# Every targeted run and part must fail with the table's text on its case
# and pass on the unchanged sources of the level. The targets run at any
# RELEASE and take the sources of their level and of the releases whose RTL
# its cases borrow.
BENCH_CASES_WORK      ?= $(BUILD)/bench_cases
BENCH_CASES_TABLE     ?= tests/cases/bench_cases_table.txt
BENCH_CASES_RECORDS   ?= tests/cases
BENCH_CASES_LEVELS     = 4_0 4_1 1_2_1 2_1
BENCH_CASES_RTL_4_0    = 1_3
BENCH_CASES_RTL_4_1    = 4_0
BENCH_CASES_RTL_1_2_1  = 1_2
BENCH_CASES_RTL_2_1    = 2_0

BENCH_CASES = $(PYTHON) tests/cases/bench_cases.py --table $(BENCH_CASES_TABLE) --build $(BUILD) \
                --design $(DESIGN) --work $(BENCH_CASES_WORK) --record-dir $(BENCH_CASES_RECORDS) \
                --sim '$(SIM)' --threads $(THREADS) --parallel 2

# Arguments: level
bench_cases_sources = $(foreach level,$(1) $(BENCH_CASES_RTL_$(1)),$(BUILD)/release_$(level)/src/sources.ok)

.PHONY: bench_cases bench_cases_4_0 bench_cases_4_1 bench_cases_1_2_1 bench_cases_2_1

# ============================================================================
# Cases
# ============================================================================

# Every level in one call, so that no more than two sign-off runs go at once
bench_cases: $(sort $(foreach level,$(BENCH_CASES_LEVELS),$(call bench_cases_sources,$(level)))) $(BENCH_CASES_TABLE)
	$(BENCH_CASES) --levels $(BENCH_CASES_LEVELS) --command 'make BUILD=$(BUILD) $@'

bench_cases_4_0: $(call bench_cases_sources,4_0) $(BENCH_CASES_TABLE)
	$(BENCH_CASES) --levels 4_0 --command 'make BUILD=$(BUILD) $@'

bench_cases_4_1: $(call bench_cases_sources,4_1) $(BENCH_CASES_TABLE)
	$(BENCH_CASES) --levels 4_1 --command 'make BUILD=$(BUILD) $@'

bench_cases_1_2_1: $(call bench_cases_sources,1_2_1) $(BENCH_CASES_TABLE)
	$(BENCH_CASES) --levels 1_2_1 --command 'make BUILD=$(BUILD) $@'

bench_cases_2_1: $(call bench_cases_sources,2_1) $(BENCH_CASES_TABLE)
	$(BENCH_CASES) --levels 2_1 --command 'make BUILD=$(BUILD) $@'

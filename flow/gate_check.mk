# ----------------------------------------------------------------------------
# gate_check.mk  Clock gates closed at idle, on the RTL
# ----------------------------------------------------------------------------

# The model and bench lists and the clock plusargs come from own_checks.mk,
# which is included first.
GATE_WORK    ?= $(LEVEL_BUILD)/gate_idle
GATE_RTL     ?= $(RTL_FILES)
GATE_BENCH    = $(BENCH_FILES) $(SOURCES)/tb/gate_idle_tb.sv
GATE_TIMEOUT  = 600

# The test of each run of the level's design description. A level's runs
# carry its clock periods after the test, and the copy exists only once its
# sources are made, so the list is read when the check runs.
GATE_RUNS = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(arg[len("+test="):] \
              for run in json.load(open(sys.argv[1]))["bench"]["plusargs"] \
              for arg in run.split() if arg.startswith("+test=")))' $(SOURCES)/design.json)

.PHONY: gate_idle gate_idle_cases

# ============================================================================
# Check
# ============================================================================

# A run passes with exit 0, BENCH PASS, its summary line, no gate failure and
# at least one idle check on each clock. A run without a summary did not run.
gate_idle: $(SYNTH_SOURCES)
	@mkdir -p $(GATE_WORK); rm -f $(foreach run,$(GATE_RUNS),$(GATE_WORK)/$(run).log); \
	for file in $(KIT_CELL_MODELS) $(MACRO_MODELS) $(GATE_RTL) $(GATE_BENCH); do \
	  realpath -e $$file || exit 1; \
	done > $(GATE_WORK)/files.f
	@echo "rtl in $(sort $(dir $(GATE_RTL))), $(words $(GATE_RUNS)) runs"; \
	passed=0; failed=0; reopen=0; begin=$$(date +%s); \
	for run in $(GATE_RUNS); do \
	  log=$(GATE_WORK)/$$run.log; \
	  timeout $(GATE_TIMEOUT) $(SIM) -f $(GATE_WORK)/files.f +test=$$run $(CLOCK_PLUSARGS) > $$log 2>&1; status=$$?; \
	  set -- $$(sed -n "s/^GATE RUN $$run: \([0-9]*\) clk_core and \([0-9]*\) clk_mc idle checks, \([0-9]*\) reopen checks, \([0-9]*\) failures$$/\1 \2 \3 \4/p" $$log); \
	  if [ $$# -ne 4 ]; then \
	    result="did not run (exit $$status), log in $$log"; \
	  else \
	    reopen=$$((reopen + $$3)); \
	    result="$$1 clk_core and $$2 clk_mc idle checks, $$3 reopen checks"; \
	    if [ $$4 -gt 0 ]; then result="$$result, $$4 checks failed"; \
	    elif [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $$log; then result="$$result, bench failed (exit $$status)"; \
	    elif [ $$1 -eq 0 ] || [ $$2 -eq 0 ]; then result="$$result, nothing checked"; \
	    else result="$$result, pass"; fi; \
	  fi; \
	  printf '%-13s %s\n' $$run "$$result"; \
	  if [ "$${result##*, }" = pass ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); grep -m 3 -E '^(GATE|BENCH) FAIL at' $$log | sed 's/^/  /'; fi; \
	done; \
	echo "gate_idle: $$reopen reopen checks in all, $$(( $$(date +%s) - begin )) s"; \
	if [ $$reopen -eq 0 ]; then echo "gate_idle: no run woke the block from idle, so reopening went unchecked"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0 -a $$reopen -gt 0

# ============================================================================
# Faulty inputs
# ============================================================================

gate_idle_cases:
	$(PYTHON) tests/cases/gate_idle_cases.py --rtl $(RTL_FILES) --make '$(MAKE) --no-print-directory' \
	  --work $(GATE_WORK)/cases --record tests/cases/gate_idle_cases.txt

# ----------------------------------------------------------------------------
# Makefile  Build and checks of the ananke_rbs block
# ----------------------------------------------------------------------------

SHELL := /bin/bash

# ============================================================================
# Design
# ============================================================================

DESIGN        = ananke_rbs
WINDOW_DEPTH  = 48
THREADS       = 4
BUILD         = build/$(DESIGN)

# The layout that the checks, views and sign-off read: from release 1.1 on,
# the ECO on the routed database of release 1.0 (flow/eco.mk).
FINAL_DIR    ?= $(BUILD)/eco

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7
MACROS        = fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64

RTL_FILES    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC      = constraints/func.sdc
SHIFT_SDC     = constraints/shift.sdc

SYNTH_NETLIST = $(BUILD)/1_synth.v
GPL_NETLIST   = $(BUILD)/5_gpl.v
GPL_DEF       = $(BUILD)/5_gpl.def

SIGNOFF_CONFIG = signoff/$(DESIGN).toml

# Tool commands and rules are kept apart, so that a change of tools stays in
# one folder.
include tools/tools.mk
-include flow/flow.mk
-include flow/signoff.mk
-include flow/views.mk
include flow/own_checks.mk
include flow/gate_check.mk
include flow/irq_cases.mk
include flow/release.mk
include flow/eco.mk

.PHONY: synth equiv model bench early check

# ============================================================================
# Build
# ============================================================================

synth: $(SYNTH_NETLIST)

equiv: $(EQUIV_RESULT)

# The placement stage writes its netlist together with its DEF.
$(GPL_NETLIST): $(GPL_DEF)
	@test -f $@

model:
	$(MAKE) -C model

# ============================================================================
# Checks
# ============================================================================

BENCH_CHECKS = lock,design,bench,coverage,mutants

bench:
	signoff run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS) --out build/signoff/bench

early: $(GPL_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(GPL_DEF) --out build/signoff/early

# Every step runs, whatever failed before it, and the summary is the last
# line of the output.
CHECKS = bench synth place equiv early layout_check

check:
	@passed=0; failed=0; begin=$$(date +%s); \
	for step in $(CHECKS); do \
	  start=$$(date +%s); \
	  echo "==== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then result=PASS; passed=$$((passed + 1)); \
	  else result=FAIL; failed=$$((failed + 1)); fi; \
	  echo "==== $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "==== checks took $$(( $$(date +%s) - begin )) s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

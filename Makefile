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

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7
# Release 4.0's read-data FIFO takes the queue RAM's macro.
MACROS_4_0    = fakeram_256x64 fakeregfile_128x64
MACROS_4_1    = $(MACROS_4_0)
MACROS        = $(or $(MACROS_$(RELEASE)),fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64)

BASE_RTL_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BASE_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
FUNC_SDC          = constraints/func.sdc
SHIFT_SDC         = constraints/shift.sdc
LAYOUT_DIR        = $(BUILD)

GPL_NETLIST   = $(LAYOUT_DIR)/5_gpl.v
GPL_DEF       = $(LAYOUT_DIR)/5_gpl.def

# ============================================================================
# Releases
# ============================================================================

# Release 1.0 is the base design of this checkout, built by the layout
# stages. Releases 1.1 and 1.2 are ECOs on the layout of the one before:
# their sources are a copy of the base with the patches of eco/ applied, and
# their layout is the ECO stage's (flow/eco.mk). Release 2.0 is a speed grade
# of 1.2, laid out again from synthesis by the layout stages in a folder of
# its own, and release 1.3 is 1.2 laid out so again with leaf clock gates and
# leakage recovery, at the 1.x clocks. Release 3.0 is 1.3 laid out in a
# shorter outline of its own, for a derivative chip, and release 4.0 is 1.3
# with a read-data FIFO and credit loop of twice the depth, laid out in the
# 1.x outline on a floorplan of its own. Releases 4.1, 1.2.1, 2.1, 1.3.1 and
# 3.1 are ECOs on the routed layouts of 4.0, 1.2, 2.0, 1.3 and 3.0 that bound
# the reads outstanding on AXI. RELEASE selects the level that synthesis,
# checks and sign-off work on, empty for the base.
RELEASES           = 1_1 1_2 2_0 1_3 3_0 4_0 4_1 1_2_1 2_1 1_3_1 3_1
ECO_RELEASES       = 1_1 1_2
LAID_ECO_RELEASES  = 4_1 1_2_1 2_1 1_3_1 3_1
LAID_RELEASES      = 2_0 1_3 3_0 4_0
LOW_POWER_RELEASES = 1_3 3_0 4_0
SIGNED_RELEASES    = 1_1 1_2 2_0 1_3 3_0 4_0 4_1 1_2_1 2_1 1_3_1 3_1
NEWEST_RELEASE  = 1_2
RELEASE        ?=

ifeq ($(RELEASE),)
SOURCES        = .
RTL_FILES      = $(BASE_RTL_FILES)
BENCH_FILES    = $(BASE_BENCH_FILES)
SYNTH_SOURCES  = $(RTL_FILES) design.json
FINAL_DIR     ?= $(BUILD)
SYNTH_DIR      = $(BUILD)
SIGNOFF_CONFIG = signoff/$(DESIGN).toml
LEVEL_BUILD    = build
else
SOURCES        = $(BUILD)/release_$(RELEASE)/src
RTL_FILES      = $(addprefix $(SOURCES)/,$(BASE_RTL_FILES))
BENCH_FILES    = $(addprefix $(SOURCES)/,$(BASE_BENCH_FILES))
SYNTH_SOURCES  = $(SOURCES)/sources.ok
FINAL_DIR     ?= $(BUILD)/release_$(RELEASE)
SYNTH_DIR      = $(BUILD)/release_$(RELEASE)
SIGNOFF_CONFIG = signoff/$(DESIGN)_$(RELEASE).toml
LEVEL_BUILD    = build/release_$(RELEASE)
endif

# A level laid out from synthesis has its own layout folder and reads the
# constraints of its copy.
ifneq ($(filter-out $(ECO_RELEASES),$(RELEASE)),)
LAYOUT_DIR     = $(BUILD)/release_$(RELEASE)
FUNC_SDC       = $(SOURCES)/constraints/func.sdc
SHIFT_SDC      = $(SOURCES)/constraints/shift.sdc
export SYNTH_NETLIST_FILES = $(LAYOUT_DIR)/1_synth.v
export SDC_FILE            = $(FUNC_SDC)
export SHIFT_SDC_FILE      = $(SHIFT_SDC)
endif
CLOCK_PERIODS  = $(CLOCK_PERIODS_$(RELEASE))

SYNTH_NETLIST = $(SYNTH_DIR)/1_synth.v

# Release 1.3 gates each bank of at least 8 registers that share a load
# enable with a leaf clock gate below its region's gate, at most 16
# registers a gate. Layout sizes each gate for its bank and ties its SE to
# scan_en. Ungated: the ungated branch (u_clocking: gate enables, reset
# synchronizers, the wake register), every synchronizer, and the registers
# on port paths, whose arrival the port-register check holds to the mean.
LEAF_GATE_CELL_1_3 = ICGx1_ASAP7_75t_L
LEAF_GATE_CELL_3_0 = $(LEAF_GATE_CELL_1_3)
LEAF_GATE_CELL_4_0 = $(LEAF_GATE_CELL_1_3)
LEAF_GATE_CELL_4_1 = $(LEAF_GATE_CELL_1_3)
LEAF_GATE_CELL_1_3_1 = $(LEAF_GATE_CELL_1_3)
LEAF_GATE_CELL_3_1 = $(LEAF_GATE_CELL_1_3)
LEAF_GATE_CELL     = $(LEAF_GATE_CELL_$(RELEASE))
LEAF_GATE_MIN_BITS = 8
LEAF_GATE_MAX_BITS = 16
LEAF_GATE_EXCEPT   = u_clocking.* u_axi.u_write_pointer_sync.* u_issue.u_read_pointer_sync.* \
                     u_return.u_write_pointer_sync.* u_return.skid_* u_return.ret_* u_axi.beat_* \
                     u_axi.ar_word u_axi.axi_* u_intake.head u_intake.head_valid u_intake.spare \
                     u_intake.spare_valid u_intake.req_ready u_intake.irq_error

# Views and pictures are of the newest release of the 1.x grade, the last
# of its ECO chain. Release 2.0, laid out from synthesis, gets its own with
# RELEASE=2_0.
RELEASED_DIR  = $(BUILD)/release_$(NEWEST_RELEASE)

# Tool commands and rules are kept apart, so that a change of tools stays in
# one folder.
include tools/tools.mk
-include flow/flow.mk
-include flow/signoff.mk
-include flow/views.mk
include flow/own_checks.mk
include flow/gate_check.mk
include flow/irq_cases.mk
include flow/period_cases.mk
include flow/bench_cases.mk
include flow/eco.mk
include flow/trial.mk
include flow/pin_check.mk

# Levels laid out from synthesis are built by the layout stages through their GDS.
ifneq ($(filter $(LAID_RELEASES),$(RELEASE)),)
.DEFAULT_GOAL := gds
endif

.PHONY: synth synth_1_3 place_3_0 place_4_0 equiv model bench bench_newest bench_2_0 bench_4_0 bench_4_1 bench_1_2_1 bench_2_1 \
        latency_probe_2_0 early check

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

bench: $(SYNTH_SOURCES)
	signoff run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS) --out $(LEVEL_BUILD)/signoff/bench

# The bench of the newest release runs on its patched sources.
bench_newest:
	$(MAKE) --no-print-directory RELEASE=$(NEWEST_RELEASE) bench

# The bench of release 2.0 at the grade's clocks, and its latency probe
bench_2_0:
	$(MAKE) --no-print-directory RELEASE=2_0 bench BENCH_CHECKS=lock,design,bench

latency_probe_2_0:
	$(MAKE) --no-print-directory RELEASE=2_0 latency_probe

# The bench of release 4.0, whose RTL and bench differ from 1.2's; its
# coverage and mutants run in its sign-off
bench_4_0:
	$(MAKE) --no-print-directory RELEASE=4_0 bench BENCH_CHECKS=lock,design,bench

# The bench of release 4.1, whose AXI bound check and slow_flush part fail
# on the sources of 4.0
bench_4_1:
	$(MAKE) --no-print-directory RELEASE=4_1 bench BENCH_CHECKS=lock,design,bench

# The benches of releases 1.2.1 and 2.1, whose AXI bound check and slow
# flush fail on the sources of 1.2 and 2.0. Releases 1.3.1 and 3.1 share
# the RTL and bench of 1.2.1.
bench_1_2_1:
	$(MAKE) --no-print-directory RELEASE=1_2_1 bench

bench_2_1:
	$(MAKE) --no-print-directory RELEASE=2_1 bench BENCH_CHECKS=lock,design,bench

# Synthesis of release 1.3, which must infer its leaf clock gates
synth_1_3:
	$(MAKE) --no-print-directory RELEASE=1_3 synth
	@gates=$$(grep -c '^ *$(LEAF_GATE_CELL_1_3) clockgate' $(BUILD)/release_1_3/1_synth.v); \
	  echo "leaf clock gates: $$gates"; test $$gates -gt 0

# Release 3.0 has a floorplan of its own, so CI places it and runs its
# floorplan check and early sign-off.
place_3_0:
	$(MAKE) --no-print-directory RELEASE=3_0 place layout_check early

# So has release 4.0, in the 1.x outline.
place_4_0:
	$(MAKE) --no-print-directory RELEASE=4_0 place layout_check early

# The base is judged after global placement, as in CI; levels laid out from
# synthesis on their placed layouts.
EARLY_DEF = $(if $(filter $(LAID_RELEASES),$(RELEASE)),$(LAYOUT_DIR)/6_place.def,$(GPL_DEF))

early: $(EARLY_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DEF) --out $(LEVEL_BUILD)/signoff/early

# Every step runs, whatever failed before it, and the summary is the last
# line of the output.
CHECKS = bench bench_newest bench_2_0 latency_probe_2_0 bench_4_0 bench_4_1 bench_1_2_1 bench_2_1 synth synth_1_3 place \
         equiv early layout_check place_3_0 place_4_0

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

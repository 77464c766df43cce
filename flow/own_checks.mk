# ----------------------------------------------------------------------------
# own_checks.mk  Scan, reset, area and power checks of the block
# ----------------------------------------------------------------------------

OWN_BUILD ?= $(LEVEL_BUILD)/own
PYTHON    ?= python3

# The final layout once it exists, else the placed one. Utilization is
# planned on the placed design, before the clock tree and hold repair. Every
# ECO keeps the placement of the layout it starts from, whose placed stage
# stands for it.
NETLIST    ?= $(firstword $(wildcard $(FINAL_DIR)/final.v) $(LAYOUT_DIR)/6_place.v)
DEF        ?= $(firstword $(wildcard $(FINAL_DIR)/final.def) $(LAYOUT_DIR)/6_place.def)
SPEF       ?= $(wildcard $(FINAL_DIR)/final.spef)
PLACED_DEF ?= $(if $(ECO_START),$(ECO_START_PLACED),$(LAYOUT_DIR))/6_place.def

# The placed layout of an ECO's start: its own, or the base's for a start
# that is itself an ECO of the 1.x chain (release 1.2)
ECO_START_PLACED = $(if $(filter $(ECO_RELEASES),$(ECO_START)),$(BUILD),$(BUILD)/release_$(ECO_START))

# ============================================================================
# Inputs and limits
# ============================================================================

CELL_LIBERTY    = $(SS_LIBS)
CELL_LEFS       = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
MACRO_MODELS    = $(foreach macro,$(MACROS),rtl/sram_models/$(macro).v)
KIT_CELL_MODELS = $(SOURCES)/tb/cells/ICGx1_ASAP7_75t_L.v $(SOURCES)/tb/cells/AO22x1_ASAP7_75t_L.v \
                  $(SOURCES)/tb/cells/INVx1_ASAP7_75t_L.v

# Benches of the level, run at its clock periods. A level without periods
# runs the benches' defaults, those of release 1.x.
SCAN_BENCH       = $(SOURCES)/tb/scan_shift_tb.sv
FOUR_STATE_BENCH = $(SOURCES)/tb/four_state_tb.sv
POWER_HARNESS    = $(SOURCES)/tb/power_trace_tb.sv
CLOCK_PLUSARGS   = $(foreach clock,$(CLOCK_PERIODS),+$(subst =,_period_ns=,$(clock)))
BENCH_PLUSARGS   = $(if $(CLOCK_PLUSARGS),--plusargs $(CLOCK_PLUSARGS))

# Targets of the specification
SLVT_LIMIT         = 32
IDLE_LIMIT         = 15
UTILIZATION_TARGET = $(or $(UTILIZATION_TARGET_$(RELEASE)),$(CORE_UTILIZATION))

# Release 3.0's outline is its own: its utilization on the plan basis is that
# of release 1.3's netlist in the shorter core (design plan, section 14).
UTILIZATION_TARGET_3_0 = 59.8

# Release 4.0 keeps the 1.x outline with a larger netlist, so its
# utilization on the plan basis is its own figure (design review R30).
UTILIZATION_TARGET_4_0 = 58.2

# An ECO keeps every cell of its start where it was placed, so the start's
# placed layout and figure stand for it.
UTILIZATION_TARGET_4_1 = $(UTILIZATION_TARGET_4_0)
UTILIZATION_TARGET_3_1 = $(UTILIZATION_TARGET_3_0)

# Power targets of release 1.3 against release 1.2, its base: standard-cell
# power on the workload and leakage, both at SS, cut by these percentages.
# Both layouts run the locked bench of release 1.2 with the base's plusargs
# in the same windows, and are timed with the same Liberty, each on its own
# extracted parasitics. Release 1.2, an ECO, reads the base constraints.
POWER_BASE_RELEASE  = $(or $(POWER_BASE_RELEASE_$(RELEASE)),1_2)
POWER_BASE_DIR      = $(BUILD)/release_$(POWER_BASE_RELEASE)
POWER_BENCH_DIR     = $(BUILD)/release_1_2/src
POWER_BASE_BENCH    = $(addprefix $(POWER_BENCH_DIR)/,$(BASE_BENCH_FILES))
POWER_BASE_HARNESS  = $(POWER_BENCH_DIR)/tb/power_trace_tb.sv
POWER_BASE_SDC      = $(or $(POWER_BASE_SDC_$(RELEASE)),constraints/func.sdc)
POWER_BASE_CLOCKS   = $(foreach clock,$(CLOCK_PERIODS_$(POWER_BASE_RELEASE)),+$(subst =,_period_ns=,$(clock)))
POWER_BASE_PLUSARGS = $(if $(POWER_BASE_CLOCKS),--plusargs $(POWER_BASE_CLOCKS))
POWER_BASE_LAYOUT   = --base-netlist $(POWER_BASE_DIR)/final.v --base-def $(POWER_BASE_DIR)/final.def \
                      --base-spef $(POWER_BASE_DIR)/final.spef --base-sdc $(POWER_BASE_SDC) \
                      --base-label $(subst _,.,$(POWER_BASE_RELEASE))
POWER_LABEL         = $(if $(RELEASE),$(subst _,.,$(RELEASE)),1.0)

# Release 3.0 shows release 1.3's layout beside its own, measured in the
# same run.
POWER_BESIDE_RELEASE_3_0 = 1_3
POWER_BESIDE_RELEASE     = $(POWER_BESIDE_RELEASE_$(RELEASE))
POWER_BESIDE_DIR         = $(BUILD)/release_$(POWER_BESIDE_RELEASE)
POWER_BESIDE_LAYOUT      = $(if $(POWER_BESIDE_RELEASE),--beside-netlist $(POWER_BESIDE_DIR)/final.v \
                           --beside-def $(POWER_BESIDE_DIR)/final.def --beside-spef $(POWER_BESIDE_DIR)/final.spef \
                           --beside-sdc $(POWER_BESIDE_DIR)/src/constraints/func.sdc \
                           --beside-label $(subst _,.,$(POWER_BESIDE_RELEASE)))
POWER_CUT           = 20
LEAKAGE_CUT         = 25

# Release 4.0 publishes its power beside release 1.3's with no cut aimed at,
# since its deeper FIFO and credit loop add registers, and only its idle
# ratio is judged (power_beside). The base is timed on the same kind of
# parasitics as the level, placement estimates while the level is placed.
# Release 4.0 has dropped one of 1.3's macros, so the comparison reads the
# views and models of every macro.
POWER_BASE_RELEASE_4_0 = 1_3
POWER_BASE_SDC_4_0     = $(POWER_BASE_DIR)/src/constraints/func.sdc

# Release 4.1 publishes its power beside release 4.0's, its start, and so
# do releases 1.2.1 and 2.1 beside 1.2 and 2.0. Releases 1.3.1 and 3.1 keep
# the targets of 1.3 against 1.2, with their starts beside.
POWER_BASE_RELEASE_4_1   = 4_0
POWER_BASE_SDC_4_1       = $(POWER_BASE_SDC_4_0)
POWER_BASE_RELEASE_1_2_1 = 1_2
POWER_BASE_RELEASE_2_1   = 2_0
POWER_BASE_SDC_2_1       = $(POWER_BASE_DIR)/src/constraints/func.sdc
POWER_BESIDE_RELEASE_1_3_1 = 1_3
POWER_BESIDE_RELEASE_3_1   = 3_0
POWER_BASE_MATCHED     = --base-netlist $(POWER_BASE_DIR)/final.v --base-def $(POWER_BASE_DIR)/final.def \
                         $(if $(SPEF),--base-spef $(POWER_BASE_DIR)/final.spef) --base-sdc $(POWER_BASE_SDC) \
                         --base-label $(subst _,.,$(POWER_BASE_RELEASE))
POWER_MACROS           = $(basename $(notdir $(wildcard rtl/sram_models/*.v)))
POWER_MACRO_MODELS     = $(foreach macro,$(POWER_MACROS),rtl/sram_models/$(macro).v)
POWER_MACRO_VIEWS      = ADDITIONAL_LEFS='$(foreach macro,$(POWER_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)' \
                         LIB_FILES='$(SS_LIBS) $(foreach macro,$(POWER_MACROS),$(LIB_DIR)/$(macro).lib)'

# ============================================================================
# Checks
# ============================================================================

.PHONY: own_checks own_checks_cases scan_shift four_state slvt_share utilization idle_ratio power_report \
        power_targets power_beside spare_mix leaf_gate_banks

# Spare flops wait outside the chains, with open outputs, until a metal fix
# takes one.
scan_shift:
	$(PYTHON) scripts/scan_shift.py --netlist $(NETLIST) --liberty $(CELL_LIBERTY) \
	  --macro-models $(MACRO_MODELS) --bench $(SCAN_BENCH) $(BENCH_PLUSARGS) --sim '$(SIM)' \
	  --work $(OWN_BUILD)/scan_shift --outside '$(SPARE_CELLS)'

four_state:
	$(PYTHON) scripts/four_state.py --rtl $(RTL_FILES) --kit-cell-models $(KIT_CELL_MODELS) \
	  --macro-models $(MACRO_MODELS) --netlist $(NETLIST) --liberty $(CELL_LIBERTY) \
	  --bench $(FOUR_STATE_BENCH) $(BENCH_PLUSARGS) --sim '$(SIM)' --work $(OWN_BUILD)/four_state

slvt_share:
	$(PYTHON) scripts/slvt_share.py --def $(DEF) --lef $(CELL_LEFS) --limit $(SLVT_LIMIT)

# Spare cells stand beside the planned netlist, so they are left out.
utilization:
	$(PYTHON) scripts/utilization.py --def $(PLACED_DEF) --lef $(CELL_LEFS) --target $(UTILIZATION_TARGET) \
	  --leave-out '$(SPARE_CELLS)'

idle_ratio:
	$(PYTHON) scripts/idle_ratio.py --netlist $(NETLIST) --def $(DEF) $(if $(SPEF),--spef $(SPEF)) \
	  --liberty $(CELL_LIBERTY) --macro-models $(MACRO_MODELS) --bench $(BENCH_FILES) \
	  --harness $(POWER_HARNESS) $(BENCH_PLUSARGS) --sim '$(SIM)' --pnr '$(PNR)' \
	  --work $(OWN_BUILD)/idle_ratio --limit $(IDLE_LIMIT)

# Standard-cell power of the level's layout at SS by group, clock region and
# threshold, and the clock edges that its clock gates remove. Macros are left
# out and spare cells counted apart.
power_report:
	$(PYTHON) scripts/power_report.py --netlist $(NETLIST) --def $(DEF) $(if $(SPEF),--spef $(SPEF)) \
	  --sdc $(SDC_FILE) --label $(POWER_LABEL) --liberty $(CELL_LIBERTY) --macro-models $(MACRO_MODELS) \
	  --bench $(BENCH_FILES) --harness $(POWER_HARNESS) $(BENCH_PLUSARGS) --sim '$(SIM)' --pnr '$(PNR)' \
	  --spare-cells '$(SPARE_CELLS)' --work $(OWN_BUILD)/power_report

# The level's layout against release 1.2's in the same run, judged by the
# power targets of release 1.3.
power_targets: $(POWER_BENCH_DIR)/sources.ok
	$(PYTHON) scripts/power_report.py --netlist $(NETLIST) --def $(DEF) $(if $(SPEF),--spef $(SPEF)) \
	  --sdc $(SDC_FILE) --label $(POWER_LABEL) $(POWER_BASE_LAYOUT) $(POWER_BESIDE_LAYOUT) --liberty $(CELL_LIBERTY) \
	  --macro-models $(MACRO_MODELS) --bench $(POWER_BASE_BENCH) --harness $(POWER_BASE_HARNESS) \
	  $(POWER_BASE_PLUSARGS) --sim '$(SIM)' --pnr '$(PNR)' --spare-cells '$(SPARE_CELLS)' \
	  --work $(OWN_BUILD)/power_targets --limit $(IDLE_LIMIT) --power-cut $(POWER_CUT) --leakage-cut $(LEAKAGE_CUT)

# The level's layout beside its base's in the same run, with the changes
# published and the idle ratio judged alone.
power_beside: $(POWER_BENCH_DIR)/sources.ok
	$(POWER_MACRO_VIEWS) $(PYTHON) scripts/power_report.py --netlist $(NETLIST) --def $(DEF) \
	  $(if $(SPEF),--spef $(SPEF)) --sdc $(SDC_FILE) --label $(POWER_LABEL) $(POWER_BASE_MATCHED) \
	  --liberty $(CELL_LIBERTY) --macro-models $(POWER_MACRO_MODELS) --bench $(POWER_BASE_BENCH) \
	  --harness $(POWER_BASE_HARNESS) $(POWER_BASE_PLUSARGS) --sim '$(SIM)' --pnr '$(PNR)' \
	  --spare-cells '$(SPARE_CELLS)' --work $(OWN_BUILD)/power_beside --limit $(IDLE_LIMIT) --idle-ratio-only

# Leaf clock gates of synthesis by bank: each bank of at least
# LEAF_GATE_MIN_BITS registers sharing a load enable, gated or not, with the
# records of the return unit counted, for a run record. It judges nothing
# beyond reading both netlists.
leaf_gate_banks: $(SYNTH_NETLIST)
	$(PYTHON) scripts/leaf_gate_banks.py --netlist $(SYNTH_NETLIST) --stage $(SYNTH_HINTS)/cells.v \
	  --except $(LEAF_GATE_EXCEPT) --min-bits $(LEAF_GATE_MIN_BITS) --count u_return.records

# Spare clusters of a level laid out from synthesis hold the mix of
# release 2.0 in every region, untouched by leakage recovery.
SPARE_MIX_REFERENCE = $(BUILD)/release_2_0/final.def

spare_mix:
	$(PYTHON) scripts/spare_mix.py --def $(DEF) --reference $(SPARE_MIX_REFERENCE)

# Every check runs, whatever failed before it. Release 2.0 adds the latency
# probe, which holds its first tile to 10 core cycles at the grade's clocks,
# release 1.3 its power targets against release 1.2 and its spare mix, and
# release 3.0 the same with its pins held to those of 1.3.
OWN_CHECKS_2_0 = latency_probe
OWN_CHECKS_1_3 = power_targets spare_mix
OWN_CHECKS_3_0 = power_targets spare_mix pin_check
OWN_CHECKS_4_0 = power_beside spare_mix latency_probe
OWN_CHECKS_4_1 = $(OWN_CHECKS_4_0) write_edge_probe
OWN_CHECKS_1_2_1 = power_beside
OWN_CHECKS_2_1 = power_beside latency_probe
OWN_CHECKS_1_3_1 = $(OWN_CHECKS_1_3)
OWN_CHECKS_3_1 = $(OWN_CHECKS_3_0)
OWN_CHECKS     = scan_shift four_state slvt_share utilization idle_ratio gate_idle gate_se_check $(OWN_CHECKS_$(RELEASE))

own_checks:
	@echo "netlist $(NETLIST), layout $(DEF), placed layout $(PLACED_DEF)"; failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "==== $$check"; \
	  $(MAKE) --no-print-directory $$check NETLIST=$(NETLIST) DEF=$(DEF) SPEF=$(SPEF) PLACED_DEF=$(PLACED_DEF) \
	    || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# ============================================================================
# Faulty inputs
# ============================================================================

# Each check must fail on its faulty input in tests/cases, and print its
# figure all the same.
CASES = $(OWN_BUILD)/cases

own_checks_cases:
	@mkdir -p $(CASES); failed=""; \
	expect_fail() { name=$$1; shift; echo "==== $$name"; \
	  if "$$@" > $(CASES)/$$name.log 2>&1; then failed="$$failed $$name"; echo "passed, a miss was expected"; \
	  elif ! grep -q '^FIGURE ' $(CASES)/$$name.log; then failed="$$failed $$name"; echo "no figure"; \
	  else grep '^FIGURE ' $(CASES)/$$name.log; fi; }; \
	expect_fail scan_shift $(PYTHON) scripts/scan_shift.py --netlist tests/cases/scan_shift_clock_bypass.v \
	  --liberty $(CELL_LIBERTY) --macro-models $(MACRO_MODELS) --bench $(SCAN_BENCH) $(BENCH_PLUSARGS) \
	  --sim '$(SIM)' --work $(CASES)/scan_shift; \
	$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  text, count = re.subn(r"(SDF\w+ spare_\w+ \(.*?)\);", r"\1, .QN(spare_cell_in_use));", text, count=1, flags=re.S); \
	  sys.exit(count != 1) if count != 1 else open(sys.argv[2], "w").write(text)' $(NETLIST) $(CASES)/spare_in_use.v \
	  || failed="$$failed scan_shift_spare"; \
	expect_fail scan_shift_spare $(PYTHON) scripts/scan_shift.py --netlist $(CASES)/spare_in_use.v \
	  --liberty $(CELL_LIBERTY) --macro-models $(MACRO_MODELS) --bench $(SCAN_BENCH) $(BENCH_PLUSARGS) \
	  --sim '$(SIM)' --work $(CASES)/scan_shift_spare --outside '$(SPARE_CELLS)'; \
	expect_fail four_state $(PYTHON) scripts/four_state.py --rtl tests/cases/four_state_unreset_output.v \
	  --kit-cell-models $(KIT_CELL_MODELS) --macro-models $(MACRO_MODELS) --bench $(FOUR_STATE_BENCH) \
	  $(BENCH_PLUSARGS) --sim '$(SIM)' --work $(CASES)/four_state; \
	expect_fail slvt_share $(PYTHON) scripts/slvt_share.py --def tests/cases/slvt_share_heavy.def \
	  --lef $(CELL_LEFS) --limit $(SLVT_LIMIT); \
	expect_fail utilization $(PYTHON) scripts/utilization.py --def tests/cases/utilization_sparse.def \
	  --lef $(CELL_LEFS) --target $(UTILIZATION_TARGET); \
	$(PYTHON) tests/cases/open_clock_gates.py $(NETLIST) $(CASES)/open_gates.v || failed="$$failed idle_ratio"; \
	expect_fail idle_ratio $(PYTHON) scripts/idle_ratio.py --netlist $(CASES)/open_gates.v --def $(DEF) \
	  --liberty $(CELL_LIBERTY) --macro-models $(MACRO_MODELS) --bench $(BENCH_FILES) \
	  --harness $(POWER_HARNESS) $(BENCH_PLUSARGS) --sim '$(SIM)' --pnr '$(PNR)' \
	  --work $(CASES)/idle_ratio --limit $(IDLE_LIMIT); \
	if [ -z "$(POWER_BASE_RELEASE_$(RELEASE))" ]; then \
	expect_fail power_targets $(PYTHON) scripts/power_report.py --netlist $(CASES)/open_gates.v --def $(DEF) \
	  $(if $(SPEF),--spef $(SPEF)) --sdc $(SDC_FILE) --label open_gates $(POWER_BASE_LAYOUT) \
	  --liberty $(CELL_LIBERTY) --macro-models $(MACRO_MODELS) --bench $(POWER_BASE_BENCH) \
	  --harness $(POWER_BASE_HARNESS) $(POWER_BASE_PLUSARGS) --sim '$(SIM)' --pnr '$(PNR)' \
	  --spare-cells '$(SPARE_CELLS)' --work $(CASES)/power_targets --limit $(IDLE_LIMIT) \
	  --power-cut $(POWER_CUT) --leakage-cut $(LEAKAGE_CUT); \
	else \
	expect_fail power_beside env $(POWER_MACRO_VIEWS) $(PYTHON) scripts/power_report.py \
	  --netlist $(CASES)/open_gates.v --def $(DEF) $(if $(SPEF),--spef $(SPEF)) --sdc $(SDC_FILE) \
	  --label open_gates $(POWER_BASE_MATCHED) --liberty $(CELL_LIBERTY) --macro-models $(POWER_MACRO_MODELS) \
	  --bench $(POWER_BASE_BENCH) --harness $(POWER_BASE_HARNESS) $(POWER_BASE_PLUSARGS) --sim '$(SIM)' \
	  --pnr '$(PNR)' --spare-cells '$(SPARE_CELLS)' --work $(CASES)/power_beside --limit $(IDLE_LIMIT) \
	  --idle-ratio-only; \
	fi; \
	$(PYTHON) tests/cases/gate_se_faulty.py $(NETLIST) $(CASES)/gate_se_tied.v --fault tie || failed="$$failed gate_se_check"; \
	expect_fail gate_se_check $(PYTHON) scripts/gate_se_check.py --netlist $(CASES)/gate_se_tied.v \
	  --liberty $(LIB_FILES) --spare '$(SPARE_CELLS)'; \
	$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  text, count = re.subn(r"(- spare_\w+_nand0 NAND2x1_ASAP7_75t_)L", r"\1R", text, count=1); \
	  sys.exit(count != 1) if count != 1 else open(sys.argv[2], "w").write(text)' $(SPARE_MIX_REFERENCE) $(CASES)/spare_recovered.def \
	  || failed="$$failed spare_mix"; \
	expect_fail spare_mix $(PYTHON) scripts/spare_mix.py --def $(CASES)/spare_recovered.def --reference $(SPARE_MIX_REFERENCE); \
	if [ -n "$$failed" ]; then echo "faulty inputs not caught:$$failed"; exit 1; fi; \
	echo "every faulty input caught"

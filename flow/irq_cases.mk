# ----------------------------------------------------------------------------
# irq_cases.mk  irq_error parts on a release and on older RTL
# ----------------------------------------------------------------------------

# The parts, their probe wrapper and the model lists come with the sources of
# release 1.1 and later, so these targets run at such a level (RELEASE=1_1,
# 1_2 or 2_0). Each release adds its parts to those of the release before it,
# and release 2.0 adds none. At a level with clock periods every part runs at
# those periods.
IRQ_WORK      ?= $(LEVEL_BUILD)/irq_cases
IRQ_RECORD    ?= tests/cases/irq_cases_release_1_0.txt
IRQ_BENCH      = $(BENCH_FILES) $(SOURCES)/tb/irq_probe_tb.sv
IRQ_PARTS_1_1  = irq_beat irq_beat_asleep irq_config_beat irq_config_clear irq_reset_core irq_reset_mc
IRQ_PARTS_1_2  = $(IRQ_PARTS_1_1) keep_set keep_clear keep_off_clears keep_beat keep_off_beat keep_reset
IRQ_PARTS_2_0  = $(IRQ_PARTS_1_2)
IRQ_PARTS      = $(IRQ_PARTS_$(RELEASE))
IRQ_SET_PARTS  = irq_beat irq_beat_asleep irq_config_beat irq_reset_mc

IRQ_CASES = $(PYTHON) tests/cases/irq_cases.py --models $(KIT_CELL_MODELS) $(MACRO_MODELS) \
              --bench $(IRQ_BENCH) --sim '$(SIM)'$(if $(CLOCK_PLUSARGS), $(BENCH_PLUSARGS))

# The keep bit parts that expect irq_error held, on the RTL of release 1.1
KEEP_RTL_1_1    = $(addprefix $(BUILD)/release_1_1/src/,$(BASE_RTL_FILES))
KEEP_RECORD    ?= tests/cases/keep_cases_release_1_1.txt
KEEP_HELD_PARTS = keep_set keep_reset

.PHONY: irq_cases irq_cases_release_1_0 keep_cases_release_1_1

# ============================================================================
# Checks
# ============================================================================

# Every part of the release passes on its RTL, with the probes of the wrapper
# taken. A level without parts fails here rather than run nothing.
irq_cases: $(SYNTH_SOURCES)
	@test -n "$(IRQ_PARTS)" || { echo "irq_cases: no irq_error parts at RELEASE=$(RELEASE)"; exit 1; }
	$(IRQ_CASES) --rtl $(RTL_FILES) --work $(IRQ_WORK)/pass --parts $(IRQ_PARTS) --expect pass

# Every part that expects irq_error set must fail on the base RTL of release
# 1.0, which set the flag on reserved packets only
irq_cases_release_1_0: $(SYNTH_SOURCES)
	$(IRQ_CASES) --rtl $(BASE_RTL_FILES) --work $(IRQ_WORK)/release_1_0 \
	  --parts $(IRQ_SET_PARTS) --expect fail --record $(IRQ_RECORD) \
	  --command 'make RELEASE=$(RELEASE) irq_cases_release_1_0'

# Every keep bit part that expects the flag held must fail on the RTL of
# release 1.1, whose CONFIG clears the flag whatever its bit 10
keep_cases_release_1_1: $(SYNTH_SOURCES) $(BUILD)/release_1_1/src/sources.ok
	$(IRQ_CASES) --rtl $(KEEP_RTL_1_1) --work $(IRQ_WORK)/release_1_1 \
	  --parts $(KEEP_HELD_PARTS) --expect fail --record $(KEEP_RECORD) \
	  --command 'make RELEASE=$(RELEASE) keep_cases_release_1_1'

# ----------------------------------------------------------------------------
# irq_cases.mk  irq_error parts on the RTL and on release 1.0
# ----------------------------------------------------------------------------

# The model, bench and cell lists come from own_checks.mk, which is included first.
IRQ_WORK      ?= build/irq_cases
IRQ_COMMIT    ?=
IRQ_RELEASE   ?= 7785f27
IRQ_RECORD    ?= tests/cases/irq_cases_release_1_0.txt
IRQ_BENCH      = $(BENCH_FILES) tb/irq_probe_tb.sv
IRQ_PARTS      = irq_beat irq_beat_asleep irq_config_beat irq_config_clear irq_reset_core irq_reset_mc
IRQ_SET_PARTS  = irq_beat irq_beat_asleep irq_config_beat irq_reset_mc

IRQ_CASES = $(PYTHON) tests/cases/irq_cases.py --rtl $(RTL_FILES) \
              --models $(KIT_CELL_MODELS) $(MACRO_MODELS) --bench $(IRQ_BENCH) --sim '$(SIM)'

.PHONY: irq_cases irq_cases_release_1_0

# ============================================================================
# Checks
# ============================================================================

# Every part passes on the RTL, with the probes of the wrapper taken
irq_cases:
	$(IRQ_CASES) $(if $(IRQ_COMMIT),--commit $(IRQ_COMMIT)) --work $(IRQ_WORK)/pass_$(or $(IRQ_COMMIT),work_tree) \
	  --parts $(IRQ_PARTS) --expect pass

# Every part that expects irq_error set must fail on release 1.0, which set
# the flag on reserved packets only
irq_cases_release_1_0:
	$(IRQ_CASES) $(if $(IRQ_RELEASE),--commit $(IRQ_RELEASE)) --work $(IRQ_WORK)/fail_$(or $(IRQ_RELEASE),work_tree) \
	  --parts $(IRQ_SET_PARTS) --expect fail --record $(IRQ_RECORD)

# ----------------------------------------------------------------------------
# pin_check.mk  Edge pins of the layout against a reference layout
# ----------------------------------------------------------------------------

# The south pins keep the geometry of release 1.3 exactly, and the north
# pins its order, so that a shorter outline abuts the same neighbours.
PIN_REFERENCE ?= $(BUILD)/release_1_3/final.def

.PHONY: pin_check pin_check_cases

pin_check:
	$(PYTHON) scripts/pin_check.py --def $(DEF) --reference $(PIN_REFERENCE)

# ============================================================================
# Faulty inputs
# ============================================================================

pin_check_cases:
	$(PYTHON) tests/cases/pin_check_cases.py --def $(DEF) --work $(OWN_BUILD)/cases/pin_check

# ----------------------------------------------------------------------------
# Makefile  Murphi model runs
# ----------------------------------------------------------------------------

BUILD    ?= ../build/model
THREADS  ?= 4
RUMUR    ?= rumur
CC       ?= cc
CFLAGS   ?= -std=gnu11 -O2 -mcx16
TIMEOUT  ?= 300

MODELS    = flow window
VARIANTS  = flow_no_cross_wake flow_no_presented_ar flow_no_reset_lead \
            flow_no_ar_bound window_no_bypass window_no_recheck

# Each variant clears one switch of its model and must be refuted
flow_no_cross_wake_SWITCH    = CROSS_RESET_WAKE
flow_no_presented_ar_SWITCH  = COUNT_PRESENTED_AR
flow_no_reset_lead_SWITCH    = RESET_LEADS_POINTER
flow_no_ar_bound_SWITCH      = BOUND_AR_BY_CREDITS
window_no_recheck_SWITCH     = INSERT_RECHECK
window_no_bypass_SWITCH      = COMPARE_BYPASS

.PHONY: all models variants clean $(MODELS) $(VARIANTS)
.SECONDARY:
.SUFFIXES:

all: models variants

$(MODELS): %: $(BUILD)/%.pass

$(VARIANTS): %: $(BUILD)/%.refuted

models: $(MODELS:%=$(BUILD)/%.pass)

variants: $(VARIANTS:%=$(BUILD)/%.refuted)

# ----------------------------------------------------------------------------
# Verifier build
# ----------------------------------------------------------------------------

$(BUILD)/%.m: %.m | $(BUILD)
	cp $< $@

$(BUILD)/flow_%.m: flow.m | $(BUILD)
	sed 's/^\(  $($(notdir $(basename $@))_SWITCH) *:\) *1;/\1 0;/' $< > $@
	grep -q '^  $($(notdir $(basename $@))_SWITCH) *: 0;' $@

$(BUILD)/window_%.m: window.m | $(BUILD)
	sed 's/^\(  $($(notdir $(basename $@))_SWITCH) *:\) *1;/\1 0;/' $< > $@
	grep -q '^  $($(notdir $(basename $@))_SWITCH) *: 0;' $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

$(BUILD)/%.pass: $(BUILD)/%.verifier
	( time timeout $(TIMEOUT) $< ) > $(BUILD)/$*.log 2>&1
	grep -q 'No error found' $(BUILD)/$*.log
	grep 'states, ' $(BUILD)/$*.log | tail -n 1 | tee $@

# The verifier exits non-zero on a counterexample, and a time-out is no refutation.
$(BUILD)/%.refuted: $(BUILD)/%.verifier
	-( time timeout $(TIMEOUT) $< ) > $(BUILD)/$*.log 2>&1
	grep -q 'error trace for the error' $(BUILD)/$*.log
	sed -n '/error trace for the error/,+2p' $(BUILD)/$*.log | tail -n 1 | tee $@

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------------
# tools.mk  Tool commands and their make rules
# ----------------------------------------------------------------------------

# ============================================================================
# Commands
# ============================================================================

SYNTH = gatesyn
PNR   = laypnr -exit -no_init -threads $(THREADS)
SIM   = poppy sim
EQUIV = eqcheck

# ============================================================================
# Layout
# ============================================================================

# Options of the router's own beyond OpenROAD's. Its tree builder spends skew
# on timing unless a bound is given.
export CTS_TOOL_ARGS = -max_skew $(CTS_MAX_SKEW)

# ============================================================================
# Synthesis
# ============================================================================

SYNTH_SCRIPT = tools/synth.tcl
SYNTH_VT     = L R
SYNTH_EFFORT = high
SYNTH_DIR   ?= $(BUILD)
SYNTH_STAGES = $(SYNTH_DIR)/1_synth_stages
SYNTH_LOG    = $(SYNTH_DIR)/1_synth.log
SYNTH_RECORD = $(SYNTH_DIR)/1_synth.run.json
SYNTH_HINTS  = $(SYNTH_DIR)/1_synth_hints

# The constraints source the sign-off helper for port budgets.
SIGNOFF_SDC_DIR = /opt/signoff

# A constraint that fails or matches nothing (SDC-002), a port without a
# delay (SDC-006) or an unclocked register (SDC-003) fails the step.
SYNTH_FAILS  = SDC-002|SDC-003|SDC-006

$(SYNTH_NETLIST): $(SYNTH_SOURCES) $(FUNC_SDC) $(SYNTH_SCRIPT)
	@mkdir -p $(@D)
	rm -f $@ $(SYNTH_RECORD)
	DESIGN_TOP='$(DESIGN)' RTL_FILES='$(RTL_FILES)' WINDOW_DEPTH='$(WINDOW_DEPTH)' \
	SYNTH_SDC='$(FUNC_SDC)' SIGNOFF_SDC_DIR='$(SIGNOFF_SDC_DIR)' \
	SYNTH_NETLIST='$@' SYNTH_STAGES='$(SYNTH_STAGES)' SYNTH_VT='$(SYNTH_VT)' \
	SYNTH_EFFORT='$(SYNTH_EFFORT)' SYNTH_THREADS='$(THREADS)' FLOW_HOME='$(FLOW_HOME)' \
	SYNTH_HINTS='$(SYNTH_HINTS)' LEAF_GATE_CELL='$(LEAF_GATE_CELL)' LEAF_GATE_MIN_BITS='$(LEAF_GATE_MIN_BITS)' \
	LEAF_GATE_MAX_BITS='$(LEAF_GATE_MAX_BITS)' LEAF_GATE_EXCEPT='$(LEAF_GATE_EXCEPT)' \
	$(SYNTH) --run-record $(SYNTH_RECORD) $(SYNTH_SCRIPT) > $(SYNTH_LOG) 2>&1 \
	  || { tail -n 30 $(SYNTH_LOG); rm -f $@; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(SYNTH_LOG)
	@if grep -E '\[($(SYNTH_FAILS))\]' $(SYNTH_LOG); then rm -f $@; exit 1; fi

# ============================================================================
# Equivalence
# ============================================================================

# The checker refuses inputs in its working folder and paths through links,
# so it runs in the real folder with its inputs one level below.
EQUIV_DIR     = $(LAYOUT_DIR)/eqcheck
EQUIV_NETLIST = $(GPL_NETLIST)
EQUIV_BUDGET  = 1800
EQUIV_VT      = L R SL
EQUIV_LIBS    = $(foreach vt,$(EQUIV_VT),$(foreach group,SEQ INVBUF SIMPLE AO OA, \
                  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*))) \
                $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
EQUIV_RESULT  = $(EQUIV_DIR)/equivalent
EQUIV_HINTS   = $(if $(LEAF_GATE_CELL),hints,stages)

comma := ,
empty :=
space := $(empty) $(empty)

# The reference and the netlist copy lose scan_out, which only the stitched
# chains drive.
$(EQUIV_RESULT): $(EQUIV_NETLIST) $(SYNTH_NETLIST) $(SYNTH_SOURCES) tools/eqcheck.job
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { tail -n 20 $(EQUIV_DIR)/ref.log; exit 1; }
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); head, end, body = text.partition(";"); \
	  head = re.sub(r"\bscan_out\s*,\s*|,\s*scan_out\b", "", head, count=1); \
	  body = re.sub(r"\boutput(\s*\[[^]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", body, count=1); \
	  open(sys.argv[2], "w").write(head + end + body)' $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v
	cp -r $(if $(LEAF_GATE_CELL),$(SYNTH_HINTS),$(SYNTH_STAGES)) $(EQUIV_DIR)/in/$(EQUIV_HINTS)
	sed -e 's|@TOP@|$(DESIGN)|' -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET)|' \
	  -e 's|@HINTS@|$(EQUIV_HINTS)|' -e 's|@GATES@|$(if $(LEAF_GATE_CELL),clock_gates: as_enables)|' \
	  -e 's|@LIBERTY@|$(subst $(space),$(comma)$(space),$(strip $(EQUIV_LIBS)))|' tools/eqcheck.job > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" || exit 1; start=$$(date +%s); \
	  $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h 'Verdict' run.log; echo "equivalence: exit $$status after $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq 0
	touch $@

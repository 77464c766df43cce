# ----------------------------------------------------------------------------
# eco.mk  Release sources, ECO stages and their checks
# ----------------------------------------------------------------------------

# Every spare cell's name matches this pattern (flow/eco_spares.tcl).
export SPARE_CELLS = spare_*

# ============================================================================
# Release sources
# ============================================================================

# A release's sources are the base RTL and testbench with the patches of
# every release up to it applied in order. A patch that does not apply
# exactly fails the copy.
PATCHES_1_1 = $(sort $(wildcard eco/release_1_1/*.patch))
PATCHES_1_2 = $(PATCHES_1_1) $(sort $(wildcard eco/release_1_2/*.patch))
PATCHES_2_0 = $(PATCHES_1_2) $(sort $(wildcard eco/release_2_0/*.patch))
PATCHES_1_3 = $(PATCHES_1_2) $(sort $(wildcard eco/release_1_3/*.patch))
PATCHES_3_0 = $(PATCHES_1_3) $(sort $(wildcard eco/release_3_0/*.patch))
PATCHES_4_0 = $(PATCHES_1_3) eco/release_2_0/01_clock_periods_bench.patch \
              $(sort $(wildcard eco/release_4_0/*.patch))
PATCHES_4_1 = $(PATCHES_4_0) $(sort $(wildcard eco/release_4_1/*.patch))

# The AR load bound of the 1.x line is one patch set, applied to the sources
# of each release that takes it.
AR_BOUND_PATCHES = $(sort $(wildcard eco/release_1_2_1/*.patch))
PATCHES_1_2_1    = $(PATCHES_1_2) $(AR_BOUND_PATCHES)
PATCHES_2_1      = $(PATCHES_2_0) $(AR_BOUND_PATCHES)
PATCHES_1_3_1    = $(PATCHES_1_3) $(AR_BOUND_PATCHES)
PATCHES_3_1      = $(PATCHES_3_0) $(AR_BOUND_PATCHES)

# Release 2.0 is a speed grade: its copy holds the constraints too, and its
# design description gives every bench run the grade's clock periods in ns.
# Release 1.3, laid out from synthesis too, copies the constraints of 1.x.
# Release 4.0 takes the bench of release 2.0, whose benches read the clock
# periods of the run and hold the latency probe, at the 1.x periods.
COPIED_1_1        = rtl tb
COPIED_1_2        = rtl tb
COPIED_2_0        = rtl tb constraints
COPIED_1_3        = rtl tb constraints
COPIED_3_0        = rtl tb constraints
COPIED_4_0        = rtl tb constraints
COPIED_4_1        = rtl tb constraints
COPIED_1_2_1      = rtl tb constraints
COPIED_2_1        = rtl tb constraints
COPIED_1_3_1      = rtl tb constraints
COPIED_3_1        = rtl tb constraints
CLOCK_PERIODS_2_0 = clk_core=1.0 clk_mc=0.9 scan_clk=10.0
CLOCK_PERIODS_2_1 = $(CLOCK_PERIODS_2_0)

# The design description is copied with the sources, so that a release's
# patch may change it (release 4.0: its macros and bench runs), and then
# names the copied files. A clock given a
# period takes it as its target, and as its period where a run toggles it,
# and every run gets the plusarg +PORT_period_ns.
define release_design_json
import json, sys
design = json.load(open(sys.argv[1] + "/design.json"))
prefix = sys.argv[1] + "/"
design["files"] = [prefix + name for name in design["files"]]
design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
design["model"] = prefix + design["model"]
periods = dict(entry.split("=") for entry in sys.argv[2:])
for clock in design["clocks"]:
    if clock["port"] in periods:
        period = float(periods.pop(clock["port"]))
        clock["target_ns"] = period
        if clock["period_ns"] is not None:
            clock["period_ns"] = period
if periods:
    sys.exit("no such clock: " + " ".join(periods))
plusargs = " ".join("+%s_period_ns=%s" % tuple(entry.split("=")) for entry in sys.argv[2:])
if plusargs:
    design["bench"]["plusargs"] = [run + " " + plusargs for run in design["bench"]["plusargs"]]
json.dump(design, open(sys.argv[1] + "/design.json", "w"), indent=2)
endef
export release_design_json

# Arguments: release, folder of the copy, clock periods
define release_sources
$(2)/sources.ok: design.json $(BASE_RTL_FILES) $(wildcard tb/*.sv tb/cells/*.v) $(if $(filter constraints,$(COPIED_$(1))),$(wildcard constraints/*.sdc)) $(PATCHES_$(1))
	rm -rf $$(@D)
	mkdir -p $$(@D)
	cp -r $(COPIED_$(1)) design.json $$(@D)
	for patch in $(PATCHES_$(1)); do \
	  patch -p1 --fuzz=0 --forward --no-backup-if-mismatch --quiet -d $$(@D) < $$$$patch \
	    || { echo "$$$$patch does not apply to the sources of release $(1)"; exit 1; }; \
	done
	python3 -c "$$$$release_design_json" $$(@D) $(3)
	@echo "release $(1): $$(words $(PATCHES_$(1))) patches applied in $$(@D)"
	touch $$@
	$(if $(filter constraints,$(COPIED_$(1))),touch -r $$@ $$(@D)/constraints/*.sdc)
endef
$(foreach release,$(RELEASES),$(eval $(call release_sources,$(release),$(BUILD)/release_$(release)/src,$(CLOCK_PERIODS_$(release)))))

# The constraints of a copy are written with it.
$(BUILD)/release_%/src/constraints/func.sdc: $(BUILD)/release_%/src/sources.ok
	@test -f $@
$(BUILD)/release_%/src/constraints/shift.sdc: $(BUILD)/release_%/src/sources.ok
	@test -f $@

# A release's synthesis runs at its own level, unless that is this one,
# whose netlist rule comes from tools.mk.
define release_synth
$(BUILD)/release_$(1)/1_synth.v: $(BUILD)/release_$(1)/src/sources.ok $(FUNC_SDC) $(SYNTH_SCRIPT)
	$(MAKE) --no-print-directory RELEASE=$(1) synth
endef
$(foreach release,$(filter-out $(RELEASE),$(RELEASES)),$(eval $(call release_synth,$(release))))

.PHONY: sources

sources: $(SYNTH_SOURCES)

# ============================================================================
# Release 1.1: functional ECO on the routed layout of release 1.0
# ============================================================================

# The change of release 1.1 reaches these registers of its netlist. Their
# fan-in cones are copied into the routed database of release 1.0.
ECO_1_1_DIR       = $(BUILD)/release_1_1
ECO_REGISTERS_1_1 = u_intake.irq_error
BASE_DEF_SHA256   = f4d6f2c8c912e7311851a1bcf19fd86a163c5d9804cb72d1bfc1d18816e4b42e

# The ECO starts only from the released layout of 1.0, checked by its DEF.
$(BUILD)/final.released: $(BUILD)/final.def
	@echo '$(BASE_DEF_SHA256)  $<' | sha256sum --check --quiet \
	  || { echo "$< is not the final DEF of release 1.0: the ECO of release 1.1 does not start"; exit 1; }
	touch $@

$(ECO_1_1_DIR)/eco.sha256: flow/eco.tcl flow/eco_spares.tcl flow/extract.tcl $(LATE_COMMON) \
                           $(ECO_1_1_DIR)/cone.tcl $(BUILD)/final.odb $(BUILD)/final.released FORCE
	$(late_stamp)

$(ECO_1_1_DIR)/final.odb $(ECO_1_1_DIR)/final.def $(ECO_1_1_DIR)/final.v $(ECO_1_1_DIR)/final.spef &: $(ECO_1_1_DIR)/eco.sha256
	ECO_DIR=$(ECO_1_1_DIR) ECO_START_ODB=$(BUILD)/final.odb ECO_CONE=$(ECO_1_1_DIR)/cone.tcl \
	  $(PNR) flow/eco.tcl > $(ECO_1_1_DIR)/eco.log 2>&1 || { tail -n 30 $(ECO_1_1_DIR)/eco.log; exit 1; }
	@grep -E '^(Clock of|Cone cells|Cells removed|Spares|Nets to route)' $(ECO_1_1_DIR)/eco.log

# ============================================================================
# Release 1.2: metal-only ECO on the routed layout of release 1.1
# ============================================================================

# The patch is found by comparing the changed register's cone in the new
# netlist with the one in the database of release 1.1, and built from that
# release's spare cells.
ECO_1_2_DIR            = $(BUILD)/release_1_2
ECO_REGISTERS_1_2      = u_intake.irq_error
RELEASE_1_1_DEF_SHA256 = d1467653d3e50650bc6f062f8b79fbec15153a53c6a134b380c6c435170b2b39

$(ECO_1_1_DIR)/final.released: $(ECO_1_1_DIR)/final.def
	@echo '$(RELEASE_1_1_DEF_SHA256)  $<' | sha256sum --check --quiet \
	  || { echo "$< is not the final DEF of release 1.1: the ECO of release 1.2 does not start"; exit 1; }
	touch $@

$(ECO_1_2_DIR)/eco.sha256: flow/eco_metal.tcl flow/route_usage.tcl flow/extract.tcl $(LATE_COMMON) \
                           $(ECO_1_2_DIR)/cone.tcl $(ECO_1_1_DIR)/final.odb $(ECO_1_1_DIR)/final.released FORCE
	$(late_stamp)

$(ECO_1_2_DIR)/final.odb $(ECO_1_2_DIR)/final.def $(ECO_1_2_DIR)/final.v $(ECO_1_2_DIR)/final.spef \
$(ECO_1_2_DIR)/route_usage.csv &: $(ECO_1_2_DIR)/eco.sha256
	ECO_DIR=$(ECO_1_2_DIR) ECO_START_ODB=$(ECO_1_1_DIR)/final.odb ECO_CONE=$(ECO_1_2_DIR)/cone.tcl \
	  $(PNR) flow/eco_metal.tcl > $(ECO_1_2_DIR)/eco.log 2>&1 || { tail -n 30 $(ECO_1_2_DIR)/eco.log; exit 1; }
	@grep -E '^(Cone of|Patch|Spare cluster|  spare_|Patched cone|Nets to route)' $(ECO_1_2_DIR)/eco.log

# The masks that release 1.2 makes again: every layer that differs from the
# GDS of release 1.1. A base layer among them fails the ECO.
ECO_1_2_LAYERS = M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5
GDS_XOR = $(KLAYOUT_PYTHON) scripts/gds_xor.py --layer-names $(PLATFORM_DIR)/KLayout/asap7.lyp --top $(DESIGN_NAME)

.PHONY: masks masks_cases

masks: $(ECO_1_2_DIR)/masks.txt

$(ECO_1_2_DIR)/masks.txt: $(ECO_1_1_DIR)/final.gds $(ECO_1_2_DIR)/final.gds scripts/gds_xor.py
	$(GDS_XOR) --before $(ECO_1_1_DIR)/final.gds --after $(ECO_1_2_DIR)/final.gds \
	  --allowed $(ECO_1_2_LAYERS) --out $@.tmp && mv $@.tmp $@

# The stage must refuse a cone that it can't build from one patch gate: that
# of release 1.0, which lacks the error-beat set and has no new input; that
# of release 1.1, which changes nothing; and release 1.2's with ret_valid
# replaced by the keep bit, which needs more than one gate.
ECO_CASES_DIR = $(BUILD)/eco_metal_cases

define eco_doctored_cone
import re, sys
text = open(sys.argv[1]).read()
valid = re.search(r"(\S+) \{cell u_return\.ret_valid QN\}", text).group(1)
keep = re.search(r"(\S+) \{cell \{u_intake\.head\\\[10\\\]\} QN\}", text).group(1)
head, cells, tail = re.split(r"^(set eco_cells .*)$$", text, maxsplit=1, flags=re.M)
cells = re.sub(r"(?<= )" + re.escape(valid) + r"(?=[ }])", keep, cells)
open(sys.argv[2], "w").write(head + cells + tail)
endef
export eco_doctored_cone

.PHONY: eco_metal_cases

eco_metal_cases: $(BUILD)/1_synth.v $(ECO_1_1_DIR)/1_synth.v $(ECO_1_2_DIR)/cone.tcl $(ECO_1_1_DIR)/final.odb flow/eco_cone.tcl flow/eco_metal.tcl
	@mkdir -p $(ECO_CASES_DIR)/release_1_0 $(ECO_CASES_DIR)/release_1_1 $(ECO_CASES_DIR)/two_gates
	@for case in release_1_0:$(BUILD)/1_synth.v release_1_1:$(ECO_1_1_DIR)/1_synth.v; do \
	  ECO_NETLIST=$${case#*:} ECO_REGISTERS='$(ECO_REGISTERS_1_2)' ECO_CONE=$(ECO_CASES_DIR)/$${case%%:*}/cone.tcl \
	    $(PNR) flow/eco_cone.tcl > $(ECO_CASES_DIR)/$${case%%:*}/cone.log 2>&1 || exit 1; \
	done
	@python3 -c "$$eco_doctored_cone" $(ECO_1_2_DIR)/cone.tcl $(ECO_CASES_DIR)/two_gates/cone.tcl
	@failed=""; \
	for case in "release_1_0:has no input that the start cone lacks" "release_1_1:the function that it already has" \
	            "two_gates:no two-input gate on one pin"; do \
	  name=$${case%%:*}; expected=$${case#*:}; \
	  if ECO_DIR=$(ECO_CASES_DIR)/$$name ECO_START_ODB=$(ECO_1_1_DIR)/final.odb ECO_CONE=$(ECO_CASES_DIR)/$$name/cone.tcl \
	    $(PNR) flow/eco_metal.tcl > $(ECO_CASES_DIR)/$$name/eco.log 2>&1; then \
	    echo "$$name: the stage passed, a refusal was expected"; failed="$$failed $$name"; \
	  elif grep -q "$$expected" $(ECO_CASES_DIR)/$$name/eco.log; then \
	    echo "$$name: refused as expected: $$(grep -m 1 -o "$$expected.*" $(ECO_CASES_DIR)/$$name/eco.log)"; \
	  else \
	    echo "$$name: failed for another reason, log in $(ECO_CASES_DIR)/$$name/eco.log"; failed="$$failed $$name"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "cases not as expected:$$failed"; exit 1; fi; \
	echo "every bad cone refused"

# Paths through the patch cells at the slow and the fast corner, with the
# parasitics of release 1.2's last sign-off run. The port budgets are
# sign-off's, so the worst path of each mode is read from its reports.
PATCH_PATHS_DIR  = $(ECO_1_2_DIR)/patch_paths
PATCH_PATHS_RUN ?= build/release_1_2/signoff/full

.PHONY: patch_paths

patch_paths: $(ECO_1_2_DIR)/final.def
	@mkdir -p $(PATCH_PATHS_DIR); cells=$$(sed -n 's/^spare //p' $(ECO_1_2_DIR)/changes.txt); \
	test -n "$$cells" || { echo "no patch cell in $(ECO_1_2_DIR)/changes.txt"; exit 1; }; \
	for mode in func shift; do for corner in SS FF; do \
	  spef=$(PATCH_PATHS_RUN)/parasitics/$$corner.spef; \
	  test -f $$spef || { echo "$$spef missing: run the sign-off of release 1.2 first"; exit 1; }; \
	  if [ $$corner = SS ]; then libs='$(CLOCK_LIBS_SS)'; else libs='$(CLOCK_LIBS_FF)'; fi; \
	  PATHS_MODE=$$mode PATHS_CORNER=$$corner PATHS_DEF=$(ECO_1_2_DIR)/final.def PATHS_SPEF=$$spef \
	  PATHS_TECH_LEF=$(TECH_LEF) PATHS_LEFS='$(SC_LEF) $(ADDITIONAL_LEFS)' PATHS_LIBS="$$libs" \
	  PATHS_SDC=constraints/$$mode.sdc PATHS_CELLS="$$cells" \
	  $(OPENROAD) scripts/patch_paths.tcl > $(PATCH_PATHS_DIR)/$${mode}_$$corner.log 2>&1 \
	    || { tail -n 5 $(PATCH_PATHS_DIR)/$${mode}_$$corner.log; exit 1; }; \
	  echo "$$mode $$corner: $$(grep -c '^Startpoint' $(PATCH_PATHS_DIR)/$${mode}_$$corner.log) paths through the patch in $(PATCH_PATHS_DIR)/$${mode}_$$corner.log"; \
	done; done

# The functional ECO of release 1.1 added cells, so its masks against
# release 1.0 must fail the comparison.
masks_cases: $(BUILD)/final.gds $(ECO_1_1_DIR)/final.gds scripts/gds_xor.py
	@mkdir -p $(BUILD)/masks_cases
	@if $(GDS_XOR) --before $(BUILD)/final.gds --after $(ECO_1_1_DIR)/final.gds --allowed $(ECO_1_2_LAYERS) \
	  --out $(BUILD)/masks_cases/release_1_1.txt > $(BUILD)/masks_cases/release_1_1.log 2>&1; then \
	  echo "masks of release 1.1 against 1.0 passed, a failure was expected"; exit 1; \
	fi; \
	grep -q '^FAIL: .*layers outside' $(BUILD)/masks_cases/release_1_1.txt \
	  || { echo "the comparison did not run: $(BUILD)/masks_cases/release_1_1.log"; exit 1; }
	@{ echo "Written by make masks_cases (scripts/gds_xor.py on the GDS of releases 1.0 and 1.1)"; echo; \
	  cat $(BUILD)/masks_cases/release_1_1.txt; } > tests/cases/masks_cases.txt
	@tail -n 2 tests/cases/masks_cases.txt

# ============================================================================
# AR load bound: functional ECO on the routed layout of the start
# ============================================================================

# Releases 4.1, 1.2.1, 2.1, 1.3.1 and 3.1 each take the AR load bound on the
# routed layout of their start, built from spare cells of the axi region on
# the ar_wake leg of the load logic (flow/eco_bound.tcl). The bound is 64
# reads on the 7-bit count of 4.0 and 32 on the 6-bit count of the others.
# The stage fails when the bound or an axi_arready path misses the floor
# before routing (design review R35).
ECO_START_4_1   = 4_0
ECO_START_1_2_1 = 1_2
ECO_START_2_1   = 2_0
ECO_START_1_3_1 = 1_3
ECO_START_3_1   = 3_0
ECO_START       = $(ECO_START_$(RELEASE))
ECO_START_DIR   = $(BUILD)/release_$(ECO_START)

ECO_COUNT_BITS_4_1 = 7
ECO_COUNT_BITS     = $(or $(ECO_COUNT_BITS_$(RELEASE)),6)
ECO_SLACK_FLOOR_PS = 50

# Final DEF of each start, and the make steps that build it. The base and
# the ECO levels of the 1.x chain take the layout files that this level
# exports from their defaults, so those go.
START_DEF_SHA256_4_0 = adbd8b93a2886a909ed113b6f8547456341400bf70cfd77872c0199b2709a2cc
START_DEF_SHA256_1_2 = 7beb0c35f37623a406e2f1a81547d4a705ce7b6d8a682957ea8cdba2ed2bd835
START_DEF_SHA256_2_0 = 36666e9c894d0100ecefa0a06c4eb349cef3a3e447ba53019cc2cfc1a99740df
START_DEF_SHA256_1_3 = 69d8988ecf436f5622855e6a2fe4ae7b7ce2a2cf5578438ee41e00f9c64e6b0e
START_DEF_SHA256_3_0 = 522cb165b21a6665c13e5af1c620dfa81ba053fc21061d1ffddbaa24cb92faf1
START_ENV            = env -u SYNTH_NETLIST_FILES -u SDC_FILE -u SHIFT_SDC_FILE
START_BUILD_1_2      = $(START_ENV) $(MAKE) --no-print-directory RELEASE= final \
                       && $(START_ENV) $(MAKE) --no-print-directory RELEASE=1_1 eco \
                       && $(START_ENV) $(MAKE) --no-print-directory RELEASE=1_2 eco eco_gds
START_BUILD          = $(or $(START_BUILD_$(ECO_START)),$(MAKE) --no-print-directory RELEASE=$(ECO_START) final gds)

ifneq ($(filter $(LAID_ECO_RELEASES),$(RELEASE)),)
# The start is the final layout of its own level, checked by its DEF.
$(ECO_START_DIR)/final.released: FORCE
	@$(START_BUILD)
	@echo '$(START_DEF_SHA256_$(ECO_START))  $(ECO_START_DIR)/final.def' | sha256sum --check --quiet \
	  || { echo "$(ECO_START_DIR)/final.def is not the final DEF of release $(subst _,.,$(ECO_START)): the ECO of release $(subst _,.,$(RELEASE)) does not start"; exit 1; }
	@echo '$(START_DEF_SHA256_$(ECO_START))' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FINAL_DIR)/eco.sha256: flow/eco_bound.tcl flow/ar_wake_net.py flow/extract.tcl $(LATE_COMMON) \
                         $(SOURCES)/rtl/rbs_axi.v $(ECO_START_DIR)/final.released FORCE
	$(late_stamp)

# The nets of ar_wake and its complement in the start's netlist
ECO_WAKE_NETS = $(PYTHON) flow/ar_wake_net.py --netlist $(ECO_START_DIR)/final.v --liberty $(SS_LIBS)

$(FINAL_DIR)/final.odb $(FINAL_DIR)/final.def $(FINAL_DIR)/final.v $(FINAL_DIR)/final.spef &: $(FINAL_DIR)/eco.sha256
	$(ECO_WAKE_NETS) > $(FINAL_DIR)/ar_wake.txt
	ECO_DIR=$(FINAL_DIR) ECO_START_ODB=$(ECO_START_DIR)/final.odb ECO_START_SPEF=$(ECO_START_DIR)/final.spef \
	  ECO_SLACK_FLOOR_PS=$(ECO_SLACK_FLOOR_PS) ECO_COUNT_BITS=$(ECO_COUNT_BITS) ECO_WAKE_FILE=$(FINAL_DIR)/ar_wake.txt \
	  $(PNR) flow/eco_bound.tcl > $(FINAL_DIR)/eco.log 2>&1 || { tail -n 30 $(FINAL_DIR)/eco.log; exit 1; }
	@grep -E '^(AR wake|  load logic|  region wake|Spare |New cell|Bound cells|Slack |Nets to route)' $(FINAL_DIR)/eco.log

# The bound connects spare cells alone, so its layout differs from its
# start's in metal and via layers only, which the router uses up to M7. The
# start's GDS is made with the start, by its own level, since the rules of
# the 1.x ECO chain here would run with this level's settings.
ECO_BOUND_LAYERS = M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6

.PHONY: masks_bound

masks_bound: $(FINAL_DIR)/masks.txt

$(FINAL_DIR)/masks.txt: $(ECO_START_DIR)/final.released $(FINAL_DIR)/final.gds scripts/gds_xor.py
	@test -f $(ECO_START_DIR)/final.gds || { echo "no GDS of the start: $(ECO_START_DIR)/final.gds"; exit 1; }
	$(GDS_XOR) --before $(ECO_START_DIR)/final.gds --after $(FINAL_DIR)/final.gds \
	  --allowed $(ECO_BOUND_LAYERS) --out $@.tmp && mv $@.tmp $@
	@tail -n 3 $@

# With the floor raised above the slack of the axi_arready paths, the stage
# must stop before routing. Those of 1.2 keep about 130 ps.
ECO_BOUND_CASES_DIR       = $(BUILD)/eco_bound_cases/release_$(RELEASE)
ECO_BOUND_CASE_FLOOR_1_2_1 = 140
ECO_BOUND_CASE_FLOOR_PS   = $(or $(ECO_BOUND_CASE_FLOOR_$(RELEASE)),70)

.PHONY: eco_bound_cases

eco_bound_cases: $(FINAL_DIR)/eco.sha256
	@mkdir -p $(ECO_BOUND_CASES_DIR)/floor_$(ECO_BOUND_CASE_FLOOR_PS)
	@case=$(ECO_BOUND_CASES_DIR)/floor_$(ECO_BOUND_CASE_FLOOR_PS); \
	$(ECO_WAKE_NETS) > $$case/ar_wake.txt || exit 1; \
	if ECO_DIR=$$case ECO_START_ODB=$(ECO_START_DIR)/final.odb ECO_START_SPEF=$(ECO_START_DIR)/final.spef \
	  ECO_SLACK_FLOOR_PS=$(ECO_BOUND_CASE_FLOOR_PS) ECO_COUNT_BITS=$(ECO_COUNT_BITS) ECO_WAKE_FILE=$$case/ar_wake.txt \
	  $(PNR) flow/eco_bound.tcl > $$case/eco.log 2>&1; then \
	  echo "floor_$(ECO_BOUND_CASE_FLOOR_PS): the stage passed, a stop before routing was expected"; exit 1; \
	fi; \
	grep -q 'misses its floor' $$case/eco.log \
	  || { echo "floor_$(ECO_BOUND_CASE_FLOOR_PS): failed for another reason, log in $$case/eco.log"; exit 1; }; \
	grep -q '^Nets to route' $$case/eco.log \
	  && { echo "floor_$(ECO_BOUND_CASE_FLOOR_PS): the stage routed before it stopped"; exit 1; }; \
	grep -E '^Slack ' $$case/eco.log; \
	echo "floor_$(ECO_BOUND_CASE_FLOOR_PS): stopped before routing as expected"
endif

# ============================================================================
# Layout of a release
# ============================================================================

# The changed registers' fan-in cones in a release's netlist
$(BUILD)/release_%/cone.tcl: $(BUILD)/release_%/1_synth.v flow/eco_cone.tcl
	@mkdir -p $(@D)
	ECO_NETLIST=$< ECO_REGISTERS='$(ECO_REGISTERS_$*)' ECO_CONE=$@.tmp \
	  $(PNR) flow/eco_cone.tcl > $(@D)/cone.log 2>&1 || { tail -n 30 $(@D)/cone.log; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@
	@grep -E '^(Cones|  input)' $(@D)/cone.log

$(BUILD)/release_%/final.gds: $(BUILD)/release_%/final.def flow/gds_merge.py
	$(KLAYOUT_PYTHON) flow/gds_merge.py --def $< --lyt $(KLAYOUT_TECH) --top $(DESIGN_NAME) \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --cells $(CELL_GDS) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(@D)/gds.log 2>&1 \
	  || { tail -n 20 $(@D)/gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(@D)/gds.log

.PHONY: eco eco_gds equiv_eco

eco:     $(FINAL_DIR)/final.def $(if $(filter $(LAID_ECO_RELEASES),$(RELEASE)),$(SYNTH_NETLIST))
eco_gds: $(FINAL_DIR)/final.gds

# The ECO netlist of this level against its sources, by the equivalence
# check of tools.mk
equiv_eco: $(FINAL_DIR)/final.v
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(FINAL_DIR)/final.v EQUIV_DIR=$(FINAL_DIR)/equiv

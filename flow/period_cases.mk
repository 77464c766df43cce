# ----------------------------------------------------------------------------
# period_cases.mk  Latency probe and bad cases of a grade's periods
# ----------------------------------------------------------------------------

# The probe and the cases run at a level with clock periods (RELEASE=2_0), on
# the copy of its sources and at its periods. The first case takes a copy of
# the RTL with the intake patch of tests/cases, whose first tile enters the
# window PERIOD_FIRST_TILE cycles after acceptance, and the latency probe must
# fail on it with that figure. The sign-off bench's latency run on the same
# copy is reported beside it and judges nothing, because its AR bound does
# not see a first tile at 11 cycles on this RTL. The second case runs the
# bench with clk_mc slower than clk_core, whose workload must fall below the
# goal of 1,000 beats per kcycle, and that goal must fail in a sign-off run.
# Emptying PERIOD_RTL_PATCH, giving it a patch of one stage, or setting
# PERIOD_SLOW_MC to the level's clk_mc period makes a case good and the
# target fail.
PERIOD_WORK       ?= $(LEVEL_BUILD)/period_cases
PERIOD_RECORD     ?= tests/cases/period_cases_release_$(RELEASE).txt
PERIOD_RTL_PATCH  ?= tests/cases/period_case_intake_stages.patch
PERIOD_FIRST_TILE ?= 11
PERIOD_SLOW_MC    ?= 1.05
PERIOD_LIMITS      = signoff/$(DESIGN)_$(RELEASE).limits.toml
PERIOD_GOAL        = bench_return_beats_per_kcycle

LATENCY_PROBE      = $(SOURCES)/tb/latency_probe_tb.sv
LATENCY_WORK      ?= $(LEVEL_BUILD)/latency_probe

# Simulator file list: models, then the given RTL and bench files
# Arguments: RTL files, bench files, file list
define sim_file_list
@for file in $(KIT_CELL_MODELS) $(MACRO_MODELS) $(1) $(2); do \
  realpath -e $$file || exit 1; \
done > $(3)
endef

# The level's design description with another clk_mc period, in the clock
# and in every run's plusargs
define period_slow_mc_json
import json, sys
design = json.load(open(sys.argv[1]))
period = float(sys.argv[3])
for clock in design["clocks"]:
    if clock["port"] == "clk_mc":
        clock["period_ns"] = clock["target_ns"] = period
runs = []
for run in design["bench"]["plusargs"]:
    args = [arg for arg in run.split() if not arg.startswith("+clk_mc_period_ns=")]
    runs.append(" ".join(args + ["+clk_mc_period_ns=%g" % period]))
design["bench"]["plusargs"] = runs
json.dump(design, open(sys.argv[2], "w"), indent=2)
endef
export period_slow_mc_json

.PHONY: latency_probe write_edge_probe period_cases

# ============================================================================
# Latency probe
# ============================================================================

# The latency run under the probe wrapper, on the level's RTL. The wrapper
# reads the window inside the design, so it stays out of the sign-off bench.
latency_probe: $(SYNTH_SOURCES)
	@test -f $(LATENCY_PROBE) || { echo "latency_probe: RELEASE=$(RELEASE) has no $(LATENCY_PROBE)"; exit 1; }
	@rm -rf $(LATENCY_WORK); mkdir -p $(LATENCY_WORK)
	$(call sim_file_list,$(RTL_FILES),$(BENCH_FILES) $(LATENCY_PROBE),$(LATENCY_WORK)/files.f)
	@echo "==== latency_probe: RTL of $(patsubst %/,%,$(dir $(firstword $(RTL_FILES)))), $(or $(CLOCK_PLUSARGS),the bench's default periods)"; \
	timeout 600 $(SIM) -f $(LATENCY_WORK)/files.f +test=latency $(CLOCK_PLUSARGS) > $(LATENCY_WORK)/sim.log 2>&1; \
	status=$$?; log=$(LATENCY_WORK)/sim.log; \
	grep -E '^(clocks|PROBE latency):' $$log; grep -m 3 '^BENCH FAIL' $$log; \
	if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $$log || grep -q '^BENCH FAIL' $$log \
	   || ! grep -q '^PROBE latency: worst first tile [0-9]* cycles' $$log; then \
	  echo "latency_probe: fails (exit $$status), log in $$log"; exit 1; \
	fi; \
	echo "latency_probe: passes, $$(sed -n 's/^PROBE latency: \(worst first tile [0-9]* cycles\).*/\1/p' $$log) after acceptance"

# ============================================================================
# Write edge probe
# ============================================================================

# Runs of the bench of release 4.1 under the wrapper that binds a write-edge
# check to every fakeregfile_128x64. Sign-off refuses a bind in its main
# bench, so the wrapper runs here and as sign-off's extra bench.
WRITE_EDGE_PROBE = $(SOURCES)/tb/write_edge_probe_tb.sv
WRITE_EDGE_WORK ?= $(LEVEL_BUILD)/write_edge_probe
WRITE_EDGE_RUNS  = workload reset_core reset_mc

write_edge_probe: $(SYNTH_SOURCES)
	@test -f $(WRITE_EDGE_PROBE) || { echo "write_edge_probe: RELEASE=$(RELEASE) has no $(WRITE_EDGE_PROBE)"; exit 1; }
	@rm -rf $(WRITE_EDGE_WORK); mkdir -p $(WRITE_EDGE_WORK)
	$(call sim_file_list,$(RTL_FILES),$(BENCH_FILES) $(WRITE_EDGE_PROBE),$(WRITE_EDGE_WORK)/files.f)
	@failed=""; \
	for run in $(WRITE_EDGE_RUNS); do \
	  log=$(WRITE_EDGE_WORK)/$$run.log; \
	  timeout 600 $(SIM) -f $(WRITE_EDGE_WORK)/files.f --top write_edge_probe_tb +test=$$run $(CLOCK_PLUSARGS) \
	    > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $$log || grep -q '^BENCH FAIL' $$log \
	     || ! grep -q '^PROBE write edges: [1-9][0-9]* write edges of 5 register files' $$log; then \
	    echo "$$run: fails (exit $$status), log in $$log"; grep -m 2 'BENCH FAIL\|write edge' $$log; failed="$$failed $$run"; \
	  else echo "$$run: $$(grep -m 1 '^PROBE write edges' $$log)"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "write_edge_probe: fails in$$failed"; exit 1; fi; \
	echo "write_edge_probe: passes"

# ============================================================================
# Bad cases
# ============================================================================

period_cases: $(SYNTH_SOURCES)
	@test -n "$(CLOCK_PERIODS)" || { echo "period_cases: RELEASE=$(RELEASE) has no clock periods"; exit 1; }
	@test -f $(PERIOD_LIMITS) || { echo "period_cases: no limits $(PERIOD_LIMITS)"; exit 1; }
	@test -f $(LATENCY_PROBE) || { echo "period_cases: RELEASE=$(RELEASE) has no $(LATENCY_PROBE)"; exit 1; }
	@rm -rf $(PERIOD_WORK); mkdir -p $(PERIOD_WORK)/rtl $(PERIOD_WORK)/slow_mc
	@cp $(RTL_FILES) $(PERIOD_WORK)/rtl/
	$(if $(PERIOD_RTL_PATCH),@patch -p1 --fuzz=0 --forward --no-backup-if-mismatch --quiet -d $(PERIOD_WORK) \
	  < $(PERIOD_RTL_PATCH) || { echo "period_cases: $(PERIOD_RTL_PATCH) does not apply"; exit 1; })
	$(call sim_file_list,$(addprefix $(PERIOD_WORK)/rtl/,$(notdir $(RTL_FILES))),$(BENCH_FILES) $(LATENCY_PROBE),$(PERIOD_WORK)/probe.f)
	$(call sim_file_list,$(addprefix $(PERIOD_WORK)/rtl/,$(notdir $(RTL_FILES))),$(BENCH_FILES),$(PERIOD_WORK)/port.f)
	@python3 -c "$$period_slow_mc_json" $(SOURCES)/design.json $(PERIOD_WORK)/slow_mc/design.json $(PERIOD_SLOW_MC)
	@printf 'include = ["%s", "signoff/$(DESIGN).common.toml"]\ndesign  = "%s"\n' \
	  $(PERIOD_LIMITS) $(PERIOD_WORK)/slow_mc/design.json > $(PERIOD_WORK)/slow_mc/case.toml
	@failed=""; results=""; \
	echo "==== latency_probe: RTL of $(SOURCES) with $(or $(PERIOD_RTL_PATCH),no patch), $(CLOCK_PLUSARGS)"; \
	log=$(PERIOD_WORK)/probe.log; \
	timeout 600 $(SIM) -f $(PERIOD_WORK)/probe.f +test=latency $(CLOCK_PLUSARGS) > $$log 2>&1; status=$$?; \
	worst=$$(sed -n 's/^PROBE latency: worst first tile \([0-9]*\) cycles.*/\1/p' $$log); shown=$${worst:+$$worst cycles}; \
	late=$$(grep -c '^BENCH FAIL at .*: latency probe: tile .* after acceptance, bound' $$log); \
	first=$$(grep -m 1 '^BENCH FAIL at' $$log); \
	grep -E '^(clocks|PROBE latency):' $$log; \
	if ! grep -q '^PROBE latency:' $$log; then \
	  result="latency_probe: no probe summary (exit $$status), log in $$log"; failed="$$failed latency_probe"; \
	elif [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && [ -z "$$first" ]; then \
	  result="latency_probe: the probe passed, worst first tile $${shown:-none}, a failure at $(PERIOD_FIRST_TILE) cycles was expected"; \
	  failed="$$failed latency_probe"; \
	elif [ "$$worst" != "$(PERIOD_FIRST_TILE)" ]; then \
	  result="latency_probe: the probe failed, worst first tile $${shown:-none}, $(PERIOD_FIRST_TILE) cycles expected (exit $$status)"; \
	  failed="$$failed latency_probe"; \
	elif [ $$late -eq 0 ] || ! echo "$$first" | grep -q 'latency probe: tile'; then \
	  result="latency_probe: failed for another reason (exit $$status): $${first:-no BENCH FAIL line}"; \
	  failed="$$failed latency_probe"; \
	else \
	  result="latency_probe: fails as expected, first tile $$worst cycles after acceptance, $$late fetches late (exit $$status)"; \
	fi; \
	echo "$$result"; results="$$result"; \
	echo "==== latency_port: the same RTL in the sign-off bench's latency run, reported only"; \
	log=$(PERIOD_WORK)/port.log; \
	timeout 600 $(SIM) -f $(PERIOD_WORK)/port.f +test=latency $(CLOCK_PLUSARGS) > $$log 2>&1; status=$$?; \
	late=$$(grep -c '^BENCH FAIL at .*: AR [0-9]* of fetch .* after acceptance, bound' $$log); \
	first=$$(grep -m 1 '^BENCH FAIL at' $$log); \
	span=$$(sed -n 's/^latency: .*first AR \([0-9.]*\) core cycles.*/\1/p' $$log | sort -n | sed -n '1p;$$p' | paste -sd ' ' | sed 's/ / to /'); \
	grep -E '^(clocks|latency):' $$log; \
	if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && [ -z "$$first" ]; then \
	  result="latency_port: the sign-off bench passes this copy (exit 0), first AR $$span clk_core cycles after acceptance, first tile $${shown:-unknown}"; \
	elif [ $$late -gt 0 ]; then \
	  result="latency_port: the sign-off bench fails this copy, $$late ARs late (exit $$status): $$first"; \
	elif [ -n "$$first" ]; then \
	  result="latency_port: the sign-off bench fails this copy for another reason (exit $$status): $$first"; \
	else \
	  result="latency_port: the run did not finish (exit $$status), log in $$log"; failed="$$failed latency_port"; \
	fi; \
	echo "$$result"; results="$$results"$$'\n'"$$result"; \
	echo "==== slow_mc: clk_mc at $(PERIOD_SLOW_MC) ns, sign-off goal $(PERIOD_GOAL)"; \
	signoff run $(PERIOD_WORK)/slow_mc/case.toml --only design,bench,goals -j $(THREADS) \
	  --out $(PERIOD_WORK)/slow_mc/signoff > $(PERIOD_WORK)/slow_mc/signoff.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|ERROR) |^ +fail $(PERIOD_GOAL):|^SIGNOFF' $(PERIOD_WORK)/slow_mc/signoff.log; \
	rate=$$(sed -n 's/^figures: .*\b$(PERIOD_GOAL)=\([0-9]*\).*/\1/p' $(PERIOD_WORK)/slow_mc/signoff.log); \
	if ! grep -q '^PASS  bench' $(PERIOD_WORK)/slow_mc/signoff.log; then \
	  result="slow_mc: the bench did not pass, so the goal was not judged on a figure"; failed="$$failed slow_mc"; \
	elif [ -z "$$rate" ] || [ $$rate -ge 1000 ]; then \
	  result="slow_mc: workload at $${rate:-no figure} beats per kcycle, below 1000 expected"; failed="$$failed slow_mc"; \
	elif [ $$status -eq 0 ] || ! grep -q "^ *fail $(PERIOD_GOAL): $$rate " $(PERIOD_WORK)/slow_mc/signoff.log; then \
	  result="slow_mc: the goal on $(PERIOD_GOAL) did not fail (exit $$status)"; failed="$$failed slow_mc"; \
	else \
	  result="slow_mc: fails as expected, $$rate beats per kcycle against the goal of 1000 (exit $$status)"; \
	fi; \
	echo "$$result"; results="$$results"$$'\n'"$$result"; \
	if [ -n "$$failed" ]; then verdict="cases not as expected:$$failed"; else verdict="both cases fail as expected"; fi; \
	{ echo "Written by make RELEASE=$(RELEASE) period_cases"; \
	  echo "Sources: copy of release $(RELEASE), clocks $(CLOCK_PERIODS)"; \
	  echo "Case latency_probe: $(or $(PERIOD_RTL_PATCH),no patch) on the RTL, run +test=latency under latency_probe_tb,"; \
	  echo "  first tile $(PERIOD_FIRST_TILE) cycles after acceptance expected"; \
	  echo "Port bound: the same RTL in the sign-off bench's run +test=latency, reported only"; \
	  echo "Case slow_mc: clk_mc at $(PERIOD_SLOW_MC) ns, signoff run --only design,bench,goals"; echo; \
	  grep -E '^(clocks|PROBE latency):' $(PERIOD_WORK)/probe.log; \
	  grep -m 3 '^BENCH FAIL at' $(PERIOD_WORK)/probe.log; echo; \
	  grep -E '^(clocks|latency):' $(PERIOD_WORK)/port.log; \
	  grep -m 3 '^BENCH FAIL at' $(PERIOD_WORK)/port.log; \
	  grep -x 'BENCH PASS' $(PERIOD_WORK)/port.log; echo; \
	  grep -E '^(PASS|FAIL|ERROR) |^ +fail $(PERIOD_GOAL):|^figures:|^SIGNOFF' $(PERIOD_WORK)/slow_mc/signoff.log; echo; \
	  echo "$$results"; echo; echo "$$verdict"; \
	} > $(PERIOD_RECORD); \
	echo "$$verdict"; [ -z "$$failed" ]

# ----------------------------------------------------------------------------
# ananke_rbs_4_1.toml  Sign-off configuration of release 4.1, an ECO of 4.0
# ----------------------------------------------------------------------------
include = ["signoff/ananke_rbs_4_0.limits.toml", "signoff/ananke_rbs.common.toml",
           "signoff/ananke_rbs.bumps.toml"]
design  = "build/ananke_rbs/release_4_1/src/design.json"

# ---- Modes ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["build/ananke_rbs/release_4_1/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/ananke_rbs/release_4_1/src/constraints/shift.sdc"]

# ---- Built files ------------------------------------------------------------
# The sources are those of release 4.0 with the patches of release 4.1, and
# the layout is the ECO stage's on the routed database of release 4.0.
[files]
synth = "build/ananke_rbs/release_4_1/1_synth.v"
def   = "build/ananke_rbs/release_4_1/final.def"
gds   = "build/ananke_rbs/release_4_1/final.gds"

# ---- Goals --------------------------------------------------------------------
# Full rate while the controller answers within 100 ns (Ananke-RBS interface
# specification, section 10.3): the bench run latency_100ns.
[[goal]]
figure = "bench_latency_100ns_beats_per_kcycle"
min    = 1000

# ---- Write edges of the register files ---------------------------------------
# The bench of release 4.1 wrapped with a check bound to every
# fakeregfile_128x64, which fails a run when a write edge falls on no rising
# edge of clk_core or clk_mc. No port shows a register file written at the
# wrong edge in a simulation without delays, and the main bench may not bind
# into the design, so the check stands in a bench of its own for coverage
# and mutants. Sign-off leaves it out at a release.
[[extra_bench]]
top      = "write_edge_probe_tb"
files    = ["build/ananke_rbs/release_4_1/src/tb/rbs_ref_model.sv",
            "build/ananke_rbs/release_4_1/src/tb/rbs_stimulus.sv",
            "build/ananke_rbs/release_4_1/src/tb/ananke_rbs_tb.sv",
            "build/ananke_rbs/release_4_1/src/tb/write_edge_probe_tb.sv"]
plusargs = ["+test=workload"]

# ---- Frozen layout ------------------------------------------------------------
# Release 4.1 replaces release 4.0 in the same chip: its ports, pins, pin
# order, outline, clock trees, the M8 and M9 straps with their vias, and the
# place of every cell of 4.0 stay as they were.
[frozen]
start  = "build/ananke_rbs/release_4_0/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M8", "M9", "V8"]
reason = "functional ECO of release 4.1 on the routed layout of release 4.0"

# The AR load bound takes ten spare cells of the axi region's clusters 1
# and 2, which keep their masters and places, and removes no cell, so
# nothing is excepted: a name in except that matches no change fails.

# ---- Targets of the ECO -------------------------------------------------------
# No cell of 4.0 moves, changes size or goes, and none is added.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

# ----------------------------------------------------------------------------
# ananke_rbs_4_0.toml  Sign-off configuration of release 4.0, deep FIFO
# ----------------------------------------------------------------------------
include = ["signoff/ananke_rbs_4_0.limits.toml", "signoff/ananke_rbs.common.toml",
           "signoff/ananke_rbs.bumps.toml"]
design  = "build/ananke_rbs/release_4_0/src/design.json"

# ---- Modes ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["build/ananke_rbs/release_4_0/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/ananke_rbs/release_4_0/src/constraints/shift.sdc"]

# ---- Built files ------------------------------------------------------------
# The sources are those of release 1.3 with the patches of release 4.0, and
# the layout is built from synthesis with the flow of 1.3 on a floorplan of
# its own in the 1.x outline.
[files]
synth = "build/ananke_rbs/release_4_0/1_synth.v"
def   = "build/ananke_rbs/release_4_0/final.def"
gds   = "build/ananke_rbs/release_4_0/final.gds"

# ---- Goals --------------------------------------------------------------------
# Full rate while the controller answers within 100 ns (Ananke-RBS interface
# specification, section 10.3): the bench run latency_100ns.
[[goal]]
figure = "bench_latency_100ns_beats_per_kcycle"
min    = 1000

# ---- Frozen layout ------------------------------------------------------------
# Release 4.0 takes the place of release 1.3 in a chip with a slower memory
# path: the same ports, pins, pin order and outline, and the M8 and M9 straps
# with their vias, on which the chip's bumps land.
[frozen]
start  = "build/ananke_rbs/release_1_3/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V8"]
reason = "release 4.0 drops into the place of release 1.3 on the chip's bumps"

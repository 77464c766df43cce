# ----------------------------------------------------------------------------
# ananke_rbs_1_2_1.toml  Sign-off configuration of release 1.2.1, an ECO of 1.2
# ----------------------------------------------------------------------------
include = ["signoff/ananke_rbs.limits.toml", "signoff/ananke_rbs.common.toml",
           "signoff/ananke_rbs.bumps.toml"]
design  = "build/ananke_rbs/release_1_2_1/src/design.json"

# ---- Modes ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["build/ananke_rbs/release_1_2_1/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/ananke_rbs/release_1_2_1/src/constraints/shift.sdc"]

# ---- Built files ------------------------------------------------------------
# The sources are those of release 1.2 with the AR bound patches, and
# the layout is the ECO stage's on the routed database of release 1.2.
[files]
synth = "build/ananke_rbs/release_1_2_1/1_synth.v"
def   = "build/ananke_rbs/release_1_2_1/final.def"
gds   = "build/ananke_rbs/release_1_2_1/final.gds"

# ---- Frozen layout ------------------------------------------------------------
# Release 1.2.1 replaces release 1.2 in the same chip: its ports, pins, pin
# order, outline, clock trees, the M8 and M9 straps with their vias, and the
# place of every cell of 1.2 stay as they were.
[frozen]
start  = "build/ananke_rbs/release_1_2/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M8", "M9", "V8"]
reason = "functional ECO of release 1.2.1 on the routed layout of release 1.2"

# The AR load bound takes spare cells of the axi region's clusters, which
# keep their masters and places, and removes no cell, so nothing is
# excepted: a name in except that matches no change fails.

# ---- Targets of the ECO -------------------------------------------------------
# No cell of 1.2 moves, changes size or goes, and none is added.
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

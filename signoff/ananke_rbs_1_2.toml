# ----------------------------------------------------------------------------
# ananke_rbs_1_2.toml  Sign-off configuration of release 1.2, a metal ECO
# ----------------------------------------------------------------------------
include = ["signoff/ananke_rbs.limits.toml", "signoff/ananke_rbs.common.toml",
           "signoff/ananke_rbs.bumps.toml"]
design  = "build/ananke_rbs/release_1_2/src/design.json"

# ---- Modes ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---- Built files ------------------------------------------------------------
# The sources are the base with the patches of releases 1.1 and 1.2. The
# layout is the metal-only ECO on the routed database of release 1.1.
[files]
synth = "build/ananke_rbs/release_1_2/1_synth.v"
def   = "build/ananke_rbs/release_1_2/final.def"
gds   = "build/ananke_rbs/release_1_2/final.gds"

# ---- Frozen layout ------------------------------------------------------------
# Every cell, fill included, stays as placed in release 1.1, so the change is
# built from spare cells and only metal and via layers may differ. The frozen
# check keeps the wires, vias and fill of the layers that it names: these are
# the layers that the change may not use, M7 and the supply layers above it.
# The patch may use M1 to M6 and V1 to V5.
[frozen]
start  = "build/ananke_rbs/release_1_1/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["M7", "M8", "M9", "V6", "V7", "V8"]
reason = "metal-only ECO of release 1.2 on the routed layout of release 1.1"

# ---- Targets of the ECO -------------------------------------------------------
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

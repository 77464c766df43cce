# ----------------------------------------------------------------------------
# ananke_rbs_1_1.toml  Sign-off configuration of release 1.1, an ECO
# ----------------------------------------------------------------------------
include = ["signoff/ananke_rbs.limits.toml", "signoff/ananke_rbs.common.toml",
           "signoff/ananke_rbs.bumps.toml"]
design  = "build/ananke_rbs/release_1_1/src/design.json"

# ---- Modes ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---- Built files ------------------------------------------------------------
# The sources are the base with the patches of release 1.1, and the layout
# is the ECO stage's on the routed database of release 1.0.
[files]
synth = "build/ananke_rbs/release_1_1/1_synth.v"
def   = "build/ananke_rbs/release_1_1/final.def"
gds   = "build/ananke_rbs/release_1_1/final.gds"

# ---- Frozen layout ------------------------------------------------------------
# Only the new cells, the swept cells and the register that changes clock
# branch may differ from release 1.0.
[frozen]
start  = "build/ananke_rbs/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "functional ECO of release 1.1 on the routed layout of release 1.0"

# _58143_ and _58144_ drove only the old next state of irq_error and were
# swept. Every spare flop is a new register with its clock pin tied low.
# irq_error moves from the intake region's gated clock to the free branch of
# clk_core, so that an error beat sets it while that gate is closed.
except = ["_58143_", "_58144_", "spare_*", "u_intake.irq_error*"]

# ---- Targets of the ECO -------------------------------------------------------
# No start cell moves or changes size. The change adds the 10 cells of the
# copied cone and 451 spare cells, and removes the 2 swept cells.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_added"
max    = 461

[[goal]]
figure = "cells_removed"
max    = 2

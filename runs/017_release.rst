====================
017 Release 1.0 run
====================

The release bars were run on commit 7785f27 with ``signoff run
signoff/ananke_rbs.toml --release``, in a clone within the project's own
folder whose build folder was the one that ``make signoff`` had just filled
from a clean checkout of da15a51 (run 016). The two commits differ only in
``tools/README.rst``, so the layout, constraints and configuration were the
same. signoff/pending did not exist, so nothing was open. The run took 9
minutes 13 seconds at eight jobs and ended::

  PASS  mutants      2 of 2 items passed, 535 s
  PASS  clocks       13 of 13 items passed, 548 s
  PASS  constrained  19 of 19 items passed, 548 s
  PASS  sdc          22 of 22 items passed, 548 s
  PASS  exceptions   3 of 3 items passed, 548 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS ananke_rbs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives the verdict PASS with the release flag set. The lock
check passed (2 of 2 items), and every recorded figure equalled
runs/signoff.csv. Release 1.0 of the block is commit 7785f27.

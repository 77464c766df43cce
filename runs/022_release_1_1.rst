====================
022 Release 1.1 run
====================

The release bars were run on commit 1a39798 with ``signoff run
signoff/ananke_rbs.toml --release``, in the project's own folder, on the
ECO layout of run 020, whose final DEF equals that of the clean build of
run 021. Commit 1a39798 differs from 8894f85 in records and documents only
(runs, plan, integration notes and the views' case record), so the layout,
constraints and configuration were the same. signoff/pending did not
exist, so nothing was open. The run took 12 minutes 20 seconds at eight
jobs and ended::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       7 of 7 items passed, 154 s
  PASS  mutants      2 of 2 items passed, 728 s
  PASS  ir           2 of 2 items passed, 733 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS ananke_rbs: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its report gives the verdict PASS with the release flag set. The lock check
passed and the frozen check was applicable and passed against the final
DEF of release 1.0, with the exceptions that the configuration names. Every
recorded figure equalled runs/signoff.csv. Release 1.1 of the block is
commit 1a39798.

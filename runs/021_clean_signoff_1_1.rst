==============================================
021 Whole sign-off of release 1.1 from a clone
==============================================

A fresh clone of commit 8894f85, with no build folder, was given ``make
signoff``. The target rebuilt release 1.0 from commit 7785f27 and checked
its final DEF against run 016, synthesized the new RTL, ran the ECO stage
to the GDS, ran the whole sign-off and then the clock report and the
project's own checks. It took 25 minutes 29 seconds on 15 cores, with the
sign-off run at eight jobs and every other step at four threads, while
continuous integration ran beside it for six of those minutes.

The ECO's final DEF is identical to the one of run 020 (SHA-256
d1467653d3e50650bc6f062f8b79fbec15153a53c6a134b380c6c435170b2b39), so the
release rebuild and the ECO stage repeat exactly. The sign-off run ended::

  PASS  frozen       7 of 7 items passed, 167 s
  PASS  ir           2 of 2 items passed, 763 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS ananke_rbs: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The clone stood in a folder beside which there was no lock to compare, so
lock was not applicable here. Every recorded figure equalled
runs/signoff.csv as renewed in run 020.

The clock report and the own checks ended as given in the following table.

====================  =================================  ============  ======
Check                 Figure                             Limit         Result
====================  =================================  ============  ======
clock report          func and shift at SS, TT and FF    350 / 80 ps   pass
scan shift            8 of 8 chains, 41 spares outside   8             pass
four-state            0 unknown outputs                  0             pass
SLVT share            3.1%                               32%           pass
utilization           55.32% (placement of release 1.0)  54%, as plan  pass
idle ratio            4.32%                              15%           pass
gates closed at idle  12 of 12 runs                      every run     pass
====================  =================================  ============  ======

The views (``make views_check``), the ``irq_error`` parts and the ECO's
equivalence proof were not part of this target. They were run on the
build of run 020, which has the same final DEF.

========================================
016 Whole sign-off from a clean checkout
========================================

A fresh clone of commit da15a51, with no build folder, was given ``make
signoff``. The target synthesized the RTL, ran every layout stage to the
GDS, ran the whole sign-off and then the clock report and the project's own
checks. It took 19 minutes 19 seconds on 15 cores, with the sign-off run at
eight jobs and every other step at four or eight threads.

The final DEF is identical to the one of run 011 (the same SHA-256), so
the flow repeats exactly and the figures of runs 011, 013 and 014 hold for
this layout. Its SHA-256, read later from the run's build folder, is::

  f4d6f2c8c912e7311851a1bcf19fd86a163c5d9804cb72d1bfc1d18816e4b42e

The figures that sign-off recorded equalled those of
runs/signoff.csv, and the record check passed. The sign-off run ended::

  PASS  ir           2 of 2 items passed, 714 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS ananke_rbs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The clone stood in a folder beside which there was no lock to compare, so
lock was not applicable here. In the project's own folder the lock check
passed, in the record run of run 011.

The own checks ended as given in the following table.

=============================  ======================  ============  ======
Check                          Figure                  Limit         Result
=============================  ======================  ============  ======
Clock report, 6 mode-corners   CLOCK REPORT PASS       as run 013    pass
Insertion clk_core, func SS    318.9 ps                350 ps        pass
Insertion clk_mc, func SS      264.3 ps                350 ps        pass
Scan shift, chains shifted     8                       8             pass
Four-state unknown outputs     0                       0             pass
SLVT share                     3.2%                    32%           pass
Utilization, placed            55.32%                  54 +- 1.5%    pass
Idle ratio, SS                 4.36%                   15%           pass
Clock gates closed at idle     12 of 12 runs           every run     pass
=============================  ======================  ============  ======

The last lines of the target were::

  ==== gate_idle
  12 passed, 0 failed
  own checks passed

Not run here: ``make views`` and ``make views_check`` (run 015, on the
same layout), and the Murphi models.

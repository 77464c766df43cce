========================================================================
050 Every level from a clean clone under the release bars, declaration
========================================================================

This run rebuilds all twelve levels of the block from a clean clone with an
empty build folder and signs each off under the release bars, which
declares releases 4.1, 1.2.1, 2.1, 1.3.1 and 3.1. Commit 9a0a733 added
``SIGNOFF_BARS`` to the sign-off rule of each level, so that one make run
gives every level its release sign-off on the layouts that it builds. A
clone of that commit, beside the project folder so that the sign-off
command compared the lock, with an empty HOME and the build folder a link
to an empty folder outside the clone, ran::

  make signoff SIGNOFF_JOBS=12 SIGNOFF_BARS=--release

It took 305.4 minutes (18,321 s), with the layout stages at four threads
and sign-off at 12 jobs, and ended with ``every release signed off``.

1 Sign-off and digests
======================

Each level gave SIGNOFF PASS under the release bars with nothing open,
and each final DEF came out with the SHA-256 of its release run, as given
in the following table. The lock check passed on each (2 or 3 items, by
configuration), and the record check held each level's figures to those
of ``runs/signoff.csv`` (23 items, 24 for 4.0 and 4.1).

=======  ======================  ======  ==================  ==========
Release  Configuration           Checks  Final DEF, SHA-256  Digest of
=======  ======================  ======  ==================  ==========
1.0      ``ananke_rbs``          29      f4d6f2c8...4b42e    run 016
1.1      ``ananke_rbs_1_1``      30      d1467653...2b39     run 021
1.2      ``ananke_rbs_1_2``      30      7beb0c35...d835     run 024
2.0      ``ananke_rbs_2_0``      30      36666e9c...40df     run 030
1.3      ``ananke_rbs_1_3``      30      69d8988e...6b0e     run 034
3.0      ``ananke_rbs_3_0``      30      522cb165...faf1     run 038
4.0      ``ananke_rbs_4_0``      30      adbd8b93...a2cc     run 042
4.1      ``ananke_rbs_4_1``      30      1245ca1c...04b4     run 048
1.2.1    ``ananke_rbs_1_2_1``    30      5b1cdb1e...de80     run 048
2.1      ``ananke_rbs_2_1``      30      f53045c0...6fad     run 048
1.3.1    ``ananke_rbs_1_3_1``    30      215792e7...e971     run 048
3.1      ``ananke_rbs_3_1``      30      1fcb4244...0dca     run 048
=======  ======================  ======  ==================  ==========

Antenna, rebuilt, levels and faults were not applicable in every run, and
frozen in that of 1.0, which has no start. Mutants are counted by the main
bench alone at the release bars, so the write-edge probe of 4.1, an extra
bench, is outside its count. Excerpts of the report of 3.1, the last
level, follow::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       9 of 9 items passed, 127 s
  PASS  bench        17 of 17 items passed, 101 s
  PASS  gatesim      24 of 24 items passed, 359 s
  PASS  mutants      2 of 2 items passed, 365 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS ananke_rbs_3_1: 30 passed; not applicable: antenna, rebuilt, levels, faults

2 Own checks
============

After each sign-off run the clock report passed in both modes at SS, TT
and FF (72 reports), and every own check passed. Their figures are given
in the following tables.

The own checks of the seven older levels gave the figures of run 044, as
given in the following table.

=======================  =======  =======  =======  =======  =======  =======  =======
Own check                1.0      1.1      1.2      2.0      1.3      3.0      4.0
=======================  =======  =======  =======  =======  =======  =======  =======
Scan chains shifted      8        8        8        8        8        8        8
Unknown control outputs  0        0        0        0        0        0        0
SLVT share               3.2%     3.1%     3.1%     1.3%     0.2%     0.7%     0.2%
Utilization, plan basis  55.32%   55.32%   55.32%   55.20%   53.57%   59.79%   58.19%
Idle ratio               4.27%    4.32%    4.32%    3.62%    2.73%    2.95%    2.78%
gate_idle runs           12/12    12/12    12/12    12/12    12/12    12/12    12/12
Clock gates with SE ok   5/5      5/5      5/5      5/5      317/317  317/317  413/413
=======================  =======  =======  =======  =======  =======  =======  =======

Release 1.2 also passed its GDS comparison with 1.1 (10 metal and via
layers differ), release 2.0 its latency probe (9 cycles), release 1.3 its
power targets against 1.2 (workload 27.35% and leakage 70.47% lower, idle
ratio 2.66%) and its spare mix (32 of 32 clusters), release 3.0 its power
targets against 1.2 with 1.3 beside (workload 29.23% and leakage 65.16%
lower, idle ratio 2.87%), its spare mix (32 of 32) and its pin check (669
south pins as in 1.3, 24 north pins in order), and release 4.0 its power
beside 1.3 (workload +4.30%, leakage +18.68%, idle +6.26%, idle ratio
2.71%), its spare mix (34 of 34) and its latency probe (9 cycles).

The own checks of the five levels of the bound gave the figures of runs
046 and 049, as given in the following table.

=================================  ============  ============  ============  ============  ============
Own check                          4.1           1.2.1         2.1           1.3.1         3.1
=================================  ============  ============  ============  ============  ============
Scan chains shifted                8             8             8             8             8
Unknown control outputs            0             0             0             0             0
SLVT share                         0.2%          3.1%          1.3%          0.2%          0.7%
Utilization, plan basis            58.19%        55.32%        55.20%        53.57%        59.79%
Idle ratio                         2.78%         4.31%         3.62%         2.73%         2.94%
gate_idle runs                     12/12         12/12         12/12         12/12         12/12
Clock gates with SE ok             413/413       5/5           5/5           317/317       317/317
Workload power beside the start    +0.03%        +0.02%        +0.03%        +0.04%        +0.06%
Leakage beside the start           +0.00%        +0.00%        +0.00%        +0.00%        +0.00%
GDS layers that differ, all        12            12            12            12            10
metal or via                       
=================================  ============  ============  ============  ============  ============

Release 4.1 also passed its spare mix (34 of 34 clusters, 10 spares in
use), its latency probe (9 cycles) and its write-edge probe, release 2.1
its latency probe (9 cycles at its clocks), release 1.3.1 the power
targets of 1.3 against 1.2 (workload 27.32% and leakage 70.47% lower,
idle ratio 2.66%) and its spare mix (32 of 32, 10 in use), and release
3.1 the power targets against 1.2 (workload 29.19% and leakage 65.16%
lower), its spare mix (32 of 32) and its pin check against 1.3. The GDS
comparison of each with its start (``masks_bound``) found M2 to M7 and V1
to V6 changed, M2 to M6 and V1 to V5 for 3.1, every other layer equal.

3 Equivalence job and continuous integration
============================================

At the same commit, in the project folder, whose ECO and synthesized
netlists of 1.2.1, 2.1 and 1.3.1 have the same SHA-256 as the clean
build's, the project's own equivalence job (``make
RELEASE=X equiv_eco``) proved the ECO netlist of 1.2.1 against its
sources in 14 s and that of 2.1 in 13 s. On that of 1.3.1 it ended
inconclusive after 954 s, as on 1.3 (run 034): it found no relation
between the registers, listed 376 registers without a partner, the clock
gates among them, and found no trace at a port. It was not run on 3.1
and 4.1, whose netlists are gated as 1.3's. The verdicts are quoted in
the tools notes' log excerpt of this run. Sign-off's ``rtl`` and
``equiv`` checks passed on every level.

``.ci/run`` on a clean clone of commit 9a0a733 with an empty HOME gave 16
passed, 0 failed, in 1,422 s, run beside the clean build at a lower
priority. The commits after 9a0a733 change documents and the tools notes
only.

4 What was not run
==================

The views and pictures of the levels were not made again: those of run
049 are of the same final DEFs. No second make of each level was asked
after the build, as run 044 did at commit 8e7bbc4. The clean build ran
the sign-off with the release bars only, not the working run whose
mutant count takes the extra benches; runs 047 and 049 ran those on the
same final DEFs.

5 Result
========

Releases 4.1, 1.2.1, 2.1, 1.3.1 and 3.1 are declared released at commit
9a0a733, with the final DEFs of run 048. The seven older releases keep
their commits and digests, and this run signed each off again under the
release bars.

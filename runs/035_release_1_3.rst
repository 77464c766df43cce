=========================================================
035 Release 1.3: every level from a clean clone, release
=========================================================

This run rebuilds every level of the block from a clean clone with an empty
build folder and signs each off with its own checks, then runs the release
bars of the sign-off command on each configuration in the project folder.
The clean build was made from a clone of commit 93a45ee, with an empty HOME,
by::

  make signoff

It took 97.5 minutes at four threads for the layout stages and eight for
sign-off. The clone has no lock beside it, so the lock check is N/A there.
An earlier start of the same run stopped at the clock tree stage of release
1.0 when the disk filled, and was started again from an empty clone once
space was freed.

1 Clean build
=============

Each level gave SIGNOFF PASS, and each final DEF came out with the SHA-256
of its release run, as given in the following table.

=======  ==================  ======  ==================================  ==========
Release  Configuration       Checks  SHA-256 of the final DEF            Release run
=======  ==================  ======  ==================================  ==========
1.0      ``ananke_rbs``      28      f4d6f2c8...4b42e                    016
1.1      ``ananke_rbs_1_1``  29      d1467653...2b39                     021
1.2      ``ananke_rbs_1_2``  29      7beb0c35...d835                     024
2.0      ``ananke_rbs_2_0``  29      36666e9c...40df                     030
1.3      ``ananke_rbs_1_3``  29      69d8988e...6b0e                     034
=======  ==================  ======  ==================================  ==========

After each sign-off run the clock report passed in both modes at SS, TT and
FF, and every own check passed. Their figures are given in the following
table.

=======================  =======  =======  =======  =======  =======
Own check                1.0      1.1      1.2      2.0      1.3
=======================  =======  =======  =======  =======  =======
Scan chains shifted      8        8        8        8        8
Unknown control outputs  0        0        0        0        0
SLVT share               3.2%     3.1%     3.1%     1.3%     0.2%
Utilization, plan basis  55.32%   55.32%   55.32%   55.20%   53.57%
Idle ratio               4.27%    4.32%    4.32%    3.62%    2.73%
gate_idle runs           12/12    12/12    12/12    12/12    12/12
Clock gates with SE ok   5/5      5/5      5/5      5/5      317/317
=======================  =======  =======  =======  =======  =======

The idle ratio of the own check counts the spare cells, so that of 1.3 reads
2.73% where the power script, which counts them apart, reads 2.66%. Release
1.2 also passed its GDS comparison with 1.1 (10 layers differ, all metal or
via), release 2.0 its latency probe, and release 1.3 its power targets
against 1.2 (workload 27.35% and leakage 70.47% lower, idle 0.249 against
0.553 mW, idle ratio 2.66%) and its spare mix (32 clusters, all with the
mix of 2.0). These equal the figures of run 034 on the project's build.

2 Release bars
==============

``signoff run --release`` on each configuration in the project folder, with
the lock beside it, at commit 7396454, whose layout rules are those of
93a45ee, gave the following.

=======  ==================  ======================================  ===========
Release  Configuration       Verdict                                 Run time
=======  ==================  ======================================  ===========
1.0      ``ananke_rbs``      SIGNOFF PASS, 29 checks                 561 s
1.1      ``ananke_rbs_1_1``  SIGNOFF PASS, 30 checks                 585 s
1.2      ``ananke_rbs_1_2``  SIGNOFF PASS, 30 checks                 604 s
2.0      ``ananke_rbs_2_0``  SIGNOFF PASS, 30 checks                 606 s
1.3      ``ananke_rbs_1_3``  SIGNOFF PASS, 30 checks                 535 s
=======  ==================  ======================================  ===========

Each run had the release flag set and nothing open, with the lock, goals
and record checks passing (frozen is N/A for release 1.0, which has no
start layout). The run of ``ananke_rbs_1_3`` ended::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 103 s
  PASS  frozen       7 of 7 items passed, 105 s
  PASS  slack        36 of 36 items passed, 121 s
  PASS  rtl          6 of 6 items passed, 151 s
  PASS  bench        17 of 17 items passed, 172 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS ananke_rbs_1_3: 30 passed; not applicable: antenna, rebuilt, levels, faults

with setup +56.1 ps and hold +7.7 ps, as in run 034. Release 1.3 is commit
7396454. Commits after it change records and documents only.

3 Not run
=========

The project's equivalence job of release 1.3 gives no proof (run 034), and
was not run again here. Continuous integration ran ``.ci/run`` on clean
clones with an empty HOME: 10 checks passed at f0056da, and again on the
final commit of the release records.

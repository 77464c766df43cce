==========================================================
039 Release 3.0: every level from a clean clone, release
==========================================================

This run rebuilds every level of the block from a clean clone with an empty
build folder and signs each off with its own checks, then runs the release
bars of the sign-off command on each configuration in the project folder,
and writes and reads back the hand-off views of release 3.0. The clean
build was made from a clone of commit a383cd5, with the build folder a link
to an empty folder outside the clone, by::

  make signoff

It took 131.3 minutes (7,878 s) at four threads for the layout stages and
eight for sign-off, and ended with ``every release signed off``. The clone
has no lock beside it, so the lock check is N/A there.

1 Clean build
=============

Each level gave SIGNOFF PASS, and each final DEF came out with the SHA-256
of its release run, as given in the following table.

=======  ==================  ======  ==================================  ===========
Release  Configuration       Checks  SHA-256 of the final DEF            Release run
=======  ==================  ======  ==================================  ===========
1.0      ``ananke_rbs``      28      f4d6f2c8...4b42e                    016
1.1      ``ananke_rbs_1_1``  29      d1467653...2b39                     021
1.2      ``ananke_rbs_1_2``  29      7beb0c35...d835                     024
2.0      ``ananke_rbs_2_0``  29      36666e9c...40df                     030
1.3      ``ananke_rbs_1_3``  29      69d8988e...6b0e                     034
3.0      ``ananke_rbs_3_0``  29      522cb165...faf1                     038
=======  ==================  ======  ==================================  ===========

After each sign-off run the clock report passed in both modes at SS, TT and
FF, and every own check passed. Their figures are given in the following
table.

=======================  =======  =======  =======  =======  =======  =======
Own check                1.0      1.1      1.2      2.0      1.3      3.0
=======================  =======  =======  =======  =======  =======  =======
Scan chains shifted      8        8        8        8        8        8
Unknown control outputs  0        0        0        0        0        0
SLVT share               3.2%     3.1%     3.1%     1.3%     0.2%     0.7%
Utilization, plan basis  55.32%   55.32%   55.32%   55.20%   53.57%   59.79%
Idle ratio               4.27%    4.32%    4.32%    3.62%    2.73%    2.95%
gate_idle runs           12/12    12/12    12/12    12/12    12/12    12/12
Clock gates with SE ok   5/5      5/5      5/5      5/5      317/317  317/317
=======================  =======  =======  =======  =======  =======  =======

Release 1.2 also passed its GDS comparison with 1.1, release 2.0 its
latency probe, release 1.3 its power targets against 1.2 (workload 27.35%
and leakage 70.47% lower, idle ratio 2.66%) and its spare mix, and release
3.0 its power targets against 1.2 with 1.3 beside (workload 29.23% and
leakage 65.16% lower, idle 52.54% lower, idle ratio 2.87%), its spare mix
(32 of 32 clusters) and its pin check (669 south pins as in 1.3, 24 north
pins in order). These equal the figures of runs 034 and 038 on the
project's build.

2 Release bars
==============

``signoff run --release`` was run on each configuration in the project
folder at commit 09f39a7, whose layout files equal those of commit a383cd5,
one run at a time, in 65 minutes. Every configuration gave SIGNOFF PASS
with nothing open, as given in the following table, and in the project
folder the lock check passed on each (2 or 3 items, by configuration).

=======  ==================  ======  ===================================
Release  Configuration       Checks  Not applicable
=======  ==================  ======  ===================================
1.0      ``ananke_rbs``      29      frozen, antenna, rebuilt, levels,
                                     faults
1.1      ``ananke_rbs_1_1``  30      antenna, rebuilt, levels, faults
1.2      ``ananke_rbs_1_2``  30      antenna, rebuilt, levels, faults
2.0      ``ananke_rbs_2_0``  30      antenna, rebuilt, levels, faults
1.3      ``ananke_rbs_1_3``  30      antenna, rebuilt, levels, faults
3.0      ``ananke_rbs_3_0``  30      antenna, rebuilt, levels, faults
=======  ==================  ======  ===================================

For release 3.0 the run gave these lines among others::

  PASS  lock         3 of 3 items passed
  PASS  frozen       2 of 2 items passed
  PASS  bench        17 of 17 items passed
  PASS  goals        3 of 3 items passed
  PASS  record       23 of 23 items passed
  SIGNOFF PASS ananke_rbs_3_0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 3.0 is therefore commit 09f39a7, with the final DEF
522cb165b21a6665c13e5af1c620dfa81ba053fc21061d1ffddbaa24cb92faf1.

3 Views of release 3.0
======================

``make RELEASE=3_0 views views_check`` wrote the views of the 3.0 layout
into ``build/ananke_rbs/release_3_0/views`` (netlist, SPEF at three
corners, LEF abstract, Liberty models in both modes at SS and FF, the
constraints of both modes, and the GDS) and read them back: 12 of 12 items
passed. Each model was written in a session of its own corner. The netlist
timed with the views' SPEF and SDC against sign-off's figures is given in
the following table, in ps.

=====  ======  =======  ========  =====  ========
Mode   Corner  Setup    Sign-off  Hold   Sign-off
=====  ======  =======  ========  =====  ========
func   SS      55.05    55.43     64.41  64.41
func   TT      221.50   221.35    40.22  40.52
func   FF      305.27   304.65    23.11  23.34
shift  SS      4593.74  4594.17   57.66  58.31
shift  TT      5054.39  5053.97   36.55  37.74
shift  FF      5307.40  5307.74   22.61  24.35
=====  ======  =======  ========  =====  ========

The models' clock to output spans 175.5 to 380.8 ps at FF and 313.7 to
715.6 ps at SS in func mode, and 179.9 to 385.1 ps and 322.0 to 724.1 ps in
shift mode.

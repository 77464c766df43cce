==========================================================
044 Release 4.0: every level from a clean clone, release
==========================================================

This run rebuilds every level of the block from a clean clone with an empty
build folder and signs each off with its own checks, then runs the release
bars of the sign-off command on each configuration in the project folder.
The clean build was made from a clone of commit 8e7bbc4, with an empty
HOME and the build folder a link to an empty folder outside the clone, by::

  make signoff

It took 177.2 minutes (10,632 s) at four threads for the layout stages and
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
4.0      ``ananke_rbs_4_0``  29      adbd8b93...a2cc                     042
=======  ==================  ======  ==================================  ===========

After each sign-off run the clock report passed in both modes at SS, TT and
FF, and every own check passed. Their figures are given in the following
table.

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
ratio 2.66%) and its spare mix (32 of 32 clusters), and release 3.0 its
power targets against 1.2 with 1.3 beside (workload 29.23% and leakage
65.16% lower, idle ratio 2.87%), its spare mix (32 of 32) and its pin check
(669 south pins as in 1.3, 24 north pins in order). Release 4.0 passed its
power beside 1.3 (workload 9.777 against 9.374 mW, +4.30%; leakage 0.116
against 0.098 mW, +18.68%; idle +6.26%; idle ratio 2.71%), its spare mix
(34 of 34 clusters) and its latency probe (9 cycles at the 1.x periods).
Its sign-off run gave setup +51.3 ps at SS in func mode and hold +21.7 ps
at FF in shift mode, with the bench (17 items), coverage and mutants
passing. These equal the figures of runs 034, 038 and 042 on the
project's build.

2 A second make
===============

After the clean build, a second make of each level in the clone was asked
to rebuild its layout, as the following commands give, and each ran no
step, so no level's synthesis or layout is redone when its inputs have not
changed (the rule of the copied constraints, commit 754da2b)::

  make final gds                  # make: Nothing to be done for 'gds'.
  make RELEASE=1_1 eco eco_gds    # make: Nothing to be done for 'eco_gds'.
  make RELEASE=1_2 eco eco_gds    # make: Nothing to be done for 'eco_gds'.
  make RELEASE=2_0                # no output
  make RELEASE=1_3                # no output
  make RELEASE=3_0                # no output
  make RELEASE=4_0                # no output

Each exited 0, and no file in the build folder was newer afterwards than
a marker written just before the first of them; every final DEF kept its
digest.

3 Release bars
==============

``signoff run --release`` was run on each configuration in the project
folder at commit 8e7bbc4, one run at a time, in 73.0 minutes. Every
configuration gave SIGNOFF PASS with nothing open, as given in the
following table. In the project folder the lock check passed on each (2
or 3 items, by configuration), and the record check on each (23 items, 24
for 4.0).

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
4.0      ``ananke_rbs_4_0``  30      antenna, rebuilt, levels, faults
=======  ==================  ======  ===================================

For release 4.0 the run gave these lines among others::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  frozen       7 of 7 items passed, 103 s
  PASS  coverage     3 of 3 items passed, 292 s
  PASS  bench        17 of 17 items passed, 375 s
  PASS  mutants      2 of 2 items passed, 643 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS ananke_rbs_4_0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 4.0 is therefore commit 8e7bbc4, with the final DEF
adbd8b93a2886a909ed113b6f8547456341400bf70cfd77872c0199b2709a2cc.

4 Open
======

- The open items of release 4.0 are given in the Ananke-RBS release
  notes, section 8.3, and in the README.

==============================================
025 Whole sign-off of every level from a clone
==============================================

A fresh clone of commit cfa99a7, with no build folder and an empty home
folder, was given ``make signoff``. The target built the base flow from
synthesis to GDS, the ECO of release 1.1 from its patched sources and the
metal-only ECO of release 1.2 from theirs, and signed off each level by its
own configuration, with the clock report and the project's own checks
after each run and the mask comparison after that of release 1.2. It took
61 minutes 42 seconds on 15 cores, with each sign-off run at eight jobs
and every other step at four threads.

Each final DEF equals the one of its release, as given in the following
table.

=======  ==================================================================  =========
Release  SHA-256 of final.def                                                Same as
=======  ==================================================================  =========
1.0      f4d6f2c8c912e7311851a1bcf19fd86a163c5d9804cb72d1bfc1d18816e4b42e    run 016
1.1      d1467653d3e50650bc6f062f8b79fbec15153a53c6a134b380c6c435170b2b39    run 021
1.2      7beb0c35f37623a406e2f1a81547d4a705ce7b6d8a682957ea8cdba2ed2bd835    run 024
=======  ==================================================================  =========

The three sign-off runs ended::

  SIGNOFF PASS ananke_rbs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ananke_rbs_1_1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS ananke_rbs_1_2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The clone stood in a folder beside which there was no lock to compare, so
lock was not applicable. The frozen check passed 7 of 7 items on release
1.1 and 12 of 12 on release 1.2, the ECO goals 7 of 7 on each, and the
record check 23 of 23 on every level. The own checks ended as given in the
following table.

====================  ============  ============  ============  =======
Check                 Release 1.0   Release 1.1   Release 1.2   Limit
====================  ============  ============  ============  =======
clock report          6 of 6 pass   6 of 6 pass   6 of 6 pass   350/80
scan shift            8 chains      8 chains      8 chains      8
four-state            0 unknown     0 unknown     0 unknown     0
SLVT share            3.2%          3.1%          3.1%          32%
utilization (placed)  55.32%        55.32%        55.32%        54%
idle ratio            4.27%         4.32%         4.32%         15%
gates closed at idle  12 of 12      12 of 12      12 of 12      every
mask comparison       not run       not run       PASS          metal
====================  ============  ============  ============  =======

The mask comparison gave the same ten layers as run 024 (M2 to M6 and V1
to V5). The hand-off views, the ``irq_error`` and keep-bit parts, the ECO
stages' bad-input cases and the equivalence proofs of the ECO netlists are
not part of this target. They were run in the project folder on builds
with the same final DEFs (runs 023 and 024).

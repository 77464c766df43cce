===========================================
031 Release 2.0: clean sign-off and release
===========================================

This run rebuilds every level from a clean clone and signs each off, then
applies the release bars to each configuration in the project folder. It
releases 2.0 beside releases 1.0 to 1.2.

1 Every level from a clone
==========================

A fresh clone of commit 8a1769a, with no build folder, was given ``make
signoff``. It built the base flow from synthesis to GDS, the ECO of
release 1.1, the metal-only ECO of release 1.2 and the layout of release
2.0 from synthesis at the grade's clocks, and signed off each level by its
own configuration, followed by the clock report, the own checks, for 1.2
the mask comparison and for 2.0 the latency probe. It took 71 minutes 44
seconds. Each final DEF equals the one of its release, as given in the
following table.

=======  ==================================================================  =========
Release  SHA-256 of final.def                                                Same as
=======  ==================================================================  =========
1.0      f4d6f2c8c912e7311851a1bcf19fd86a163c5d9804cb72d1bfc1d18816e4b42e    run 016
1.1      d1467653d3e50650bc6f062f8b79fbec15153a53c6a134b380c6c435170b2b39    run 021
1.2      7beb0c35f37623a406e2f1a81547d4a705ce7b6d8a682957ea8cdba2ed2bd835    run 024
2.0      36666e9c894d0100ecefa0a06c4eb349cef3a3e447ba53019cc2cfc1a99740df    run 030
=======  ==================================================================  =========

The four sign-off runs ended::

  SIGNOFF PASS ananke_rbs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ananke_rbs_1_1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS ananke_rbs_1_2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS ananke_rbs_2_0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Lock was not applicable in the clone, which has no lock beside it. The
frozen check passed 7 of 7 items on release 1.1, 12 of 12 on release 1.2
and 7 of 7 on release 2.0 (against release 1.2), the goals 3 of 3, 7 of 7,
7 of 7 and 3 of 3, and the record check 23 of 23 on every level. Every
clock report passed in both modes at SS, TT and FF. The own checks gave the
following figures.

===========================  ======  ======  ======  ======
Check                        1.0     1.1     1.2     2.0
===========================  ======  ======  ======  ======
scan chains shifted          8       8       8       8
control outputs unknown      0       0       0       0
SLVT share                   3.2%    3.1%    3.1%    1.3%
utilization, plan basis      55.32%  55.32%  55.32%  55.20%
idle ratio                   4.27%   4.32%   4.32%   3.62%
gates closed at idle         12/12   12/12   12/12   12/12
latency probe, first tile    -       -       -       9 cycles
===========================  ======  ======  ======  ======

For 1.2 the mask comparison found the same ten changed layers as before
(M2 to M6 and V1 to V5). The figures of 2.0 are those of run 030.

2 Release bars
==============

``signoff run signoff/NAME.toml --release`` was then run on each
configuration in the project folder, one run at a time at eight jobs, at
commit ba95b80, where the lock lies beside the project and is compared.
That commit differs from 8a1769a in documents and in the tool notes only.
The runs ended::

  SIGNOFF PASS ananke_rbs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ananke_rbs_1_1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS ananke_rbs_1_2: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS ananke_rbs_2_0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each took 581 to 624 s. The lock check passed on every configuration (3 of
3 items on the base and on 2.0, whose locked limits include the bench, and
2 of 2 on 1.1 and 1.2), with the bench, design description and bench
patches as locked. The frozen check passed 7 of 7 on 1.1, 12 of 12 on 1.2
and 7 of 7 on 2.0, the goals and the record check on every level, and no
item was open: there is no ``signoff/pending`` file. The mutation check
names the same survivor in every level (``u_issue.read_pointer[1]`` stuck
at 0 in the logic of ``u_issue.ar_empty``), which ``make gate_idle``
catches (run 012).

Release 2.0 is therefore commit ba95b80, built by ``make RELEASE=2_0``,
with the final DEF 36666e9c...40df. Releases 1.0 to 1.2 keep their
commits and DEFs.

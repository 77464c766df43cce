===================================================
029 Every level rebuilt after the groundwork of 2.0
===================================================

The work for release 2.0 changed shared files of the flow: the floorplan
stage takes an optional fixed core, the layout rules name a layout folder
per level, the sign-off modes moved from the shared part into each
configuration, and the own checks take the level's benches and periods.
This run shows that releases 1.0 to 1.2 still rebuild with their final DEFs
and sign off as before, and that release 2.0 builds from a clean checkout.

1 Releases 1.0 to 1.2 from a clone
==================================

A fresh clone of commit 1d8b2ed, with no build folder, was given ``make
signoff``. It built the base flow from synthesis to GDS, the ECO of
release 1.1 and the metal-only ECO of release 1.2, and signed off each
level by its own configuration, with the clock report, the own checks and,
for 1.2, the mask comparison. It took 59 minutes 25 seconds. Each final DEF
equals the one of its release, as given in the following table.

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

Lock was not applicable in the clone. The frozen check passed 7 of 7 items
on release 1.1 and 12 of 12 on release 1.2, the goals 3 of 3, 7 of 7 and
7 of 7, and the record check 23 of 23 on every level. The own checks gave
the figures of run 025 on each level: 8 chains shifted, no unknown control
output, SLVT 3.2%, 3.1% and 3.1%, utilization 55.32%, idle ratio 4.27%,
4.32% and 4.32%, 12 of 12 runs with the gates closed at idle, every clock
report passing, and for 1.2 the same ten changed layers (M2 to M6 and V1
to V5).

2 Release 2.0 from a clone
==========================

In a clean clone, ``make RELEASE=2_0`` first stopped before placement,
because the copy's func.sdc had no rule of its own. Commit 6622420 makes
the copy's constraints come from its copy rule. In a fresh clone of that
commit ``make RELEASE=2_0`` then ran through placement in 25 s, and in the
clone of section 1, updated to 6622420, ``make RELEASE=2_0 trial
latency_probe period_cases`` gave the results of runs 027 and 028::

  1_synth.v   eb412bab28523b214ee3846591bf17321452b0d47ceb6f06ef92b1dcebf35a59   (run 028)
  6_place.def 2df788dffc296b8243fe91e7bcf4f367ea8aa806a49e98b49a25d43afd62e0e8   (project folder)
  8 of 8 items as in the base
  Global route without overflow
  FIGURE slvt_share_pct 5.8
  FIGURE utilization_pct 55.20
  PASS  frozen       7 of 7 items passed
  PROBE latency: worst first tile 9 cycles after acceptance (bound 10), 56 tiles of 10 fetches checked
  latency_probe: fails as expected, first tile 11 cycles after acceptance, 10 fetches late (exit 1)
  slow_mc: fails as expected, 952 beats per kcycle against the goal of 1000 (exit 1)

The path classes and the usage map (``doc/images/release_2_0_trial_congestion.png``)
came out the same as in the project folder, byte for byte.

3 Release runs
==============

``signoff run --release`` ran on each configuration of releases 1.0 to 1.2
in the project folder at commit 6622420, where the lock is compared, after
``make gds`` and ``make RELEASE=1_1 eco_gds`` and ``RELEASE=1_2 eco_gds``
had written each GDS from the same DEFs. Each ended::

  SIGNOFF PASS ananke_rbs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ananke_rbs_1_1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS ananke_rbs_1_2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock passed 2 of 2 items on the base and 1 of 1 on each ECO, the frozen
check 7 of 7 and 12 of 12, the goals 3 of 3, 7 of 7 and 7 of 7, and the
record check 23 of 23 on each, so the figures of run 026 hold with the
modes in each configuration.

4 Not run
=========

The hand-off views, the ``irq_error`` parts, the ECO stages' bad-input
cases and the equivalence proofs of the ECO netlists are not part of
``make signoff`` and were not run again. Release 2.0 has no routed layout,
so it has no whole sign-off run.

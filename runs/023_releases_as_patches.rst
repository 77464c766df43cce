=============================================
023 Release 1.1 as patches on the frozen base
=============================================

Release 1.1 was built by changing the RTL and the testbench in place and by
rebuilding release 1.0 from its commit. The checkout now holds the frozen
design of release 1.0 again, and release 1.1 is a set of patches that make
applies to a copy, with a sign-off configuration of its own. The layout of
both releases is unchanged. Every figure below comes from commit 975528a
or later in the project folder, with the sign-off runs of this record made
by ``make signoff_level`` and ``make RELEASE=1_1 signoff_level``.

1 What moved
============

The files that changed place are given in the following table.

=====================================  =========================================
Before                                 Now
=====================================  =========================================
rtl/ and tb/ of release 1.1            rtl/ and tb/ of commit 7785f27 (1.0)
irq_error rule in rtl/                 ``eco/release_1_1/01_irq_error_rtl.patch``
model, bench and probe in tb/          ``eco/release_1_1/02_irq_error_bench.patch``
``make release_1_0`` (git archive)     ``make final`` in the checkout
ECO layout in build/.../eco            ``build/ananke_rbs/release_1_1``
one configuration, with [frozen]       base, ``ananke_rbs_1_1`` and a shared
                                       part (``ananke_rbs.common.toml``)
=====================================  =========================================

``make RELEASE=1_1 sources`` copies rtl/ and tb/ into
``build/ananke_rbs/release_1_1/src`` and applies the patches in order with
no fuzz, and a patch that does not apply stops the copy. The copy's design
description names the copied files. ``RELEASE`` selects the level for
synthesis, the ECO, the bench, the own checks and sign-off, and the layout
scripts of release 1.0 are those of commit 7785f27 except extraction,
views, pictures and records, which do not touch the database.

2 Same layouts
==============

The SHA-256 of each final DEF, as ``sha256sum`` gave it, is listed in the
following table.

=======  =====================================  ======================  =========
Release  Built by                               SHA-256 of final.def    Same as
=======  =====================================  ======================  =========
1.0      ``make final``                         f4d6f2c8...4b42e        run 016
1.1      ``make RELEASE=1_1 eco``, 76 s         d1467653...2b39         run 021
=======  =====================================  ======================  =========

The ECO stage of release 1.1 starts only from the released DEF of 1.0, and
that of release 1.2 only from the released DEF of 1.1. Both refusals were
seen with a wrong SHA-256 given on the command line::

  build/ananke_rbs/final.def is not the final DEF of release 1.0: the ECO of release 1.1 does not start
  build/ananke_rbs/release_1_1/final.def is not the final DEF of release 1.1: the ECO of release 1.2 does not start

The synthesis of the 1.1 copy gave 32,906 cells and that of the base
32,633 (the synthesis tool's own counts). The copied cone and the spare
cells are as in run 020: 461 cells added, 2 removed, 464 lines of changes.

3 Configurations
================

``signoff/ananke_rbs.toml`` signs off the base layout with no [frozen]
table, and ``signoff/ananke_rbs_1_1.toml`` signs off release 1.1. Both
include the locked limits and the shared part. The second names the
patched copy's design description, the copy's synthesis and the ECO's
layout, holds the [frozen] table of release 1.1 as it stood, and gives the
ECO's own targets as goals: no cell moved or resized, at most 461 cells
added and 2 removed. ``--only lock`` passed on both (2 of 2 items on the
base, 1 of 1 on release 1.1). runs/signoff.csv holds the recorded figures
of each configuration under its name: those of commit 7785f27 for the
base and those of run 020 for release 1.1.

4 Results
=========

The runs on the two levels gave the results of the following table.

====================================  ==================  ==================
Check                                 Base (1.0)          Release 1.1
====================================  ==================  ==================
Sign-off, whole run                   PASS, 29 checks     PASS, 30 checks
Frozen check and ECO goals            not applicable      7 of 7, 7 of 7
Bench, coverage, mutants              17/17, 100%, 29/30  17/17, 100%, 29/30
Own checks and clock report           pass                pass
irq_error parts                       none                6 of 6 pass
Set parts on the RTL of 1.0           not applicable      4 of 4 fail
Equivalence, ECO netlist and sources  not applicable      equivalent, 10 s
====================================  ==================  ==================

Each run ended with the recorded figures of its release: setup 130.58
and 130.57 ps, hold 7.281 and 7.276 ps, 32,624 and 32,897 synthesized
cells. Each took 20 minutes with its clock report and own checks, at eight
sign-off jobs. The surviving mutant is the one of run 012 in both. The last
lines of the two runs were::

  SIGNOFF PASS ananke_rbs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ananke_rbs_1_1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Lock was applicable in both, since the runs stood in the project folder.
A clean clone's ``make signoff``, which rebuilds every level, is run 025.

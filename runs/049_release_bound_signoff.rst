=================================================================
049 Releases 1.2.1, 2.1, 1.3.1, 3.1 and 4.1: sign-off and checks
=================================================================

The layouts of run 048 were signed off one at a time in the project
folder, whose build folder held the starts and ECO levels that run 048
made, with the lock compared. The own checks, pictures and views ran in
the clones of run 048, with the same final DEFs. The commands were::

  make RELEASE=2_1 eco eco_gds signoff_record      # and 1_2_1, 1_3_1, 3_1, 4_1
  signoff run signoff/ananke_rbs_2_1.toml --release -j 8 --out build/release_2_1/signoff/release
  make RELEASE=2_1 clock_report own_checks masks_bound
  make RELEASE=2_1 eco_image views views_check

The record runs ran at commits f72ba9c to 97b66fd, with the document
changes of commit 9e11ab7 not yet committed in the folder, and wrote the
rows of ``runs/signoff.csv``. The release runs ran at commit 4fc040d, which
holds those rows, with only the README and release notes being edited.

1 Sign-off
==========

Every ``--record`` run gave SIGNOFF PASS with 29 checks, lock, frozen,
equiv, rtl, gatesim, coverage and mutants among them, and the record not
applicable since it wrote the figures. The main figures are given in the
following table.

=====  ======  =======  =====  =====  ========  ==========  ========  =========  ========
Level  Checks  Setup,   Hold,  IR     Power,    Wire        Nets      Coverage   Mutants
               SS func  all    drop   sign-off  length, um  rerouted
=====  ======  =======  =====  =====  ========  ==========  ========  =========  ========
1.2.1  29      +130.6   +7.2   1.96%  67.94     366,148     20        100/100%   29 of 30
2.1    29      +32.6    +12.4  2.20%  75.82     355,078     19        100/100%   29 of 30
1.3.1  29      +56.1    +8.4   1.95%  64.70     346,806     20        100/100%   29 of 30
3.1    29      +55.4    +23.4  2.03%  64.46     318,157     20        100/100%   29 of 30
4.1    29      +51.3    +21.7  1.53%  64.99     353,903     21        100/100%   29 of 30
=====  ======  =======  =====  =====  ========  ==========  ========  =========  ========

Slacks are in ps and power in mW, at sign-off's own workload and corner.
The frozen check of each level against its start's final DEF found no
change in the ports, pins, pin order, outline, clock tree, placement or
the M8, M9 and V8 layers (9 of 9), with cells added, removed, resized and
moved all 0. The record of 4.1 wrote the same figures as run 046's. The
control mutants were caught 20 of 20 in every level, and the survivor of
every level is the ``ar_empty`` mutant of run 012. Excerpts of the report
of 2.1 follow::

  PASS  lock         2 of 2 items passed
  PASS  frozen       9 of 9 items passed
  PASS  equiv        6 of 6 items passed
  PASS  bench        17 of 17 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS ananke_rbs_2_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``--release`` runs then ran one at a time at commit 4fc040d in the
project folder, each with lock, frozen, goals and record passing and
nothing open. Their results are given in the following table.

=====  ==============================================================  =======
Level  Result                                                          Time
=====  ==============================================================  =======
1.2.1  SIGNOFF PASS ananke_rbs_1_2_1: 30 passed                        1,044 s
2.1    SIGNOFF PASS ananke_rbs_2_1: 30 passed                          997 s
1.3.1  SIGNOFF PASS ananke_rbs_1_3_1: 30 passed                        979 s
3.1    SIGNOFF PASS ananke_rbs_3_1: 30 passed                          855 s
4.1    SIGNOFF PASS ananke_rbs_4_1: 30 passed                          1,172 s
=====  ==============================================================  =======

Antenna, rebuilt, levels and faults are not applicable in every run. The
record check of each passed its 23 or 24 items, the figures within their
bands, for example ``bench_cycles 12270, recorded as 12270 (within 245)`` at 1.2.1.

2 Own checks
============

Every own check passed on each level, and the clock report passed at
every mode and corner. The main figures are given in the following table,
with the start's figure in brackets where it differs (the start's figures
come from the README's table of targets).

=================================  =============  =============  =============  =============
Check                              1.2.1          2.1            1.3.1          3.1
=================================  =============  =============  =============  =============
Scan chains shifted                8              8              8              8
Control outputs unknown            0              0              0              0
SLVT share                         3.1%           1.3%           0.2%           0.7%
Utilization, placed, plan basis    55.32%         55.20%         53.57%         59.79%
Idle ratio                         4.31% (4.32%)  3.62%          2.73%          2.94% (2.95%)
Clock gates closed at idle, RTL    12 of 12       12 of 12       12 of 12       12 of 12
Clock gates with SE on scan_en     5              5              317            317
Workload power beside the start    +0.02%         +0.03%         +0.04%         +0.06%
Leakage beside the start           +0.00%         +0.00%         +0.00%         +0.00%
Power targets of 1.3 against 1.2   \-             \-             pass, -27.32%  pass, -29.19%
Spare mix of 2.0, spares in use    \-             \-             32 of 32, 10   32 of 32, 10
Latency probe, first tile          \-             9 cycles       \-             \-
South pins held to 1.3, north      \-             \-             \-             669 of 669,
order                                                                           0 misses
GDS layers that differ, all metal  12             12             12             10
or via
=================================  =============  =============  =============  =============

The clock report of each level gives the insertion, skew and slew of its
start within 0.4 ps, since the trees are the start's and only the bound's
wires are new. Every clk_core figure equals the start's, and the largest
change is 1.3.1's clk_mc insertion at SS, 232.0 ps against 231.6. The
power runs put the taken spares with the spares, so 0.0022 mW of 1.3.1's
and 3.1's workload switching is left out of their standard-cell figures.
The idle ratio of 1.2.1 and 2.1 by the power script in the same run was
4.29% and 3.83%, with the bench and windows of 1.2, against the own check's
4.31% and 3.62% with their own.

The power check of 2.1 failed first in its clone, whose build folder
lacked the sources of release 1.2 that the power bench reads ("idle: bench
did not pass", no figure read). It passed once those sources were copied
in, and the power checks now name them as a prerequisite, which make
builds first.

The GDS comparison (``make masks_bound``) of 1.2.1, 2.1 and 1.3.1 found M2
to M7 and V1 to V6 changed, and that of 3.1 M2 to M6 and V1 to V5, every
other layer equal to the start's. In the clone of 1.2.1 the first run of
the comparison ran the ECO of release 1.1 with the level's settings, as
run 048 records, and stopped at the digest check of 1.2's ECO; it passed
after commit c599b81, which makes the start's GDS with the start.

3 Views and pictures
====================

The hand-off views of each level were written from its final layout and
read back (``make views views_check``), 12 of 12 items passing on each.
The worst slacks of the views against those of sign-off, in ps, are given
in the following table. The band is 2% of the clk_core period.

=====  ===============  ===============  =====
Level  Setup, view /    Hold, view /     Band
       sign-off         sign-off
=====  ===============  ===============  =====
1.2.1  118.02 / 130.57  4.64 / 7.22      22.22
2.1    31.42 / 32.60    13.39 / 12.36    20.00
1.3.1  54.86 / 56.08    5.74 / 8.43      22.22
3.1    55.05 / 55.43    23.64 / 23.40    22.22
4.1    48.45 / 51.30    23.11 / 21.73    22.22
=====  ===============  ===============  =====

The views of 1.2.1 read 12.55 ps less setup than sign-off, the widest gap
of the five, within the band. ``make RELEASE=X eco_image`` drew the layout
and the close-up of the ECO cells of each level. Those of 4.1 came out
equal, byte for byte, to the pictures of run 046, since the pictures do
not draw the fill, and those of the four new levels are in ``doc/images``.

4 Not run
=========

The clean ``make signoff`` of all twelve levels at one commit was not run,
so no level of the bound is declared released. The project's own
equivalence job was not run on the five levels; sign-off's equiv and rtl
checks passed on each.

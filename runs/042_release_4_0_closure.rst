=============================
042 Release 4.0 closure
=============================

The frozen floorplan of run 041 was routed, filled and streamed to GDS in
``build/ananke_rbs/release_4_0``, and release 4.0 was signed off with
``--record`` in the project folder. The first routed layout kept a knot of
two write-data nets at the pin edge of FIFO RAM 3, and detailed routing
now keeps the first two M5 tracks beside each FIFO RAM's pin edge free of
wires, which clears it. The flow is that of commit 35bbdbc, and the
record is in commit 26f08c5. The figures were made with::

  make RELEASE=4_0 gds
  make RELEASE=4_0 signoff_level    # signoff run, clock_report, own_checks
  make RELEASE=4_0 signoff_record   # signoff run --record

The final DEF of release 4.0 has the SHA-256 digest
adbd8b93a2886a909ed113b6f8547456341400bf70cfd77872c0199b2709a2cc.

1 Routing the FIFO RAMs' pins
=============================

The route after the trees of every build below ended without overflow,
and the route after repair too, except where noted. The detailed routes
are given in the following table with the violations that their last
call left.

=========================================================  ==========  ===========================
Build                                                      Violations  Where
=========================================================  ==========  ===========================
Frozen floorplan, FIFO RAMs in their slots                 645         pin edges of RAMs 0 and 1
RAMs stepped so that no M5 track lies over the pins        136         pin edge of RAM 3
RAMs stepped for an M5 track 4 nm outside the edge         3           RAM 3, x 122.80, y 18.54 um
Same, with vias kept out of pins above M3 (754da2b)        4           RAM 3, the same knot
Same rule, RAMs in their slots                             679         pin edges of RAMs 0 and 1
Same rule, track 28 nm outside the edge                    630         pin edges of RAMs 0 and 3
754da2b, pin channels at 20% density                       9           RAM 3, x 123, y 19 um
754da2b, FIFO row 48 nm higher                             6           RAM 3, x 123, y 19 um
754da2b, M6 straps cut 2 um beside each FIFO pin edge      7           RAM 3, x 122.8, y 19.2 um
754da2b, M6 reserve 25% in global routing                  8           RAM 3, x 123, y 19 um
RAM 3 moved 1.25 um east, over the M7 strap                \-          1 edge over after repair
RAM 3 moved 48 nm further east                             \-          1 edge over after repair
RAM 3 moved 96 nm further east                             138         \-
RAM 3 moved 192 nm further east                            1           an open pin of rst_mc_n
First two M5 tracks kept free (35bbdbc, released)          0           \-
=========================================================  ==========  ===========================

The 128x64 register file runs its M4 supply stripes to 48 nm from its pin
edge. Where an M5 track lies over the pins or just inside the edge, the
router drops access vias inside the macro, and the stripes' end-of-line
and spacing rules fail at every such pin. With an M5 track 4 nm outside
the edge of every RAM and vias kept out of pins above M3, RAMs 0 to 2
routed clean. The knot that stayed lay on RAM 3's east edge, where the
write-data nets of ``wdata_in[30]`` to ``[40]`` arrive on M6 from the axi
region, under the VSS and VDD straps on M6 at y 18.86 and 19.24 um and
beside the supply straps on M7 (x 123.66 um) and M5 (x 123.96 and
124.25 um). Two nets, ``_12181_`` (``wdata_in[32]``) and ``net12649``
(``wdata_in[33]``), took V5 cuts 32 nm apart there, which gave one short,
one V5 cut spacing and two end-of-line markers.

The pins lie on every third M4 track, 0.144 um apart. With the M5 track
4 nm outside the edge, every pin's access via lands on that one track,
and two pins whose wires arrive from opposite sides put their V5 cuts one
M6 pitch apart on it. Moving RAM 3, other densities, cutting the M6
straps beside the pin edges and a 25% reserve on M6 left the knot or moved
it. A third call of the router, other seeds, more access points, taking
up the two nets or the 57 nets within 2 um, and an M5 obstruction over
the knot alone were tried by hand on the routed database and closed
nothing. They are not part of the flow.

Detailed routing now keeps the first two M5 tracks beside each FIFO RAM's
pin edge free of wires (``FIFO_PIN_M5_KEEPOUT``, 0.060 um). The route
script places an M5 routing obstruction of that width along the pin edge
of each of the four RAMs before detailed routing, so the access vias
spread over the M5 tracks beyond. The step of the RAMs and the rule on
vias in pins stay. The detailed route of release 4.0 then ends with no
violation. The setting is given for release 4.0 alone, and releases 2.0,
1.3 and 3.0 were rebuilt through the changed route script to their final
DEF digests.

2 Sign-off
==========

``signoff run signoff/ananke_rbs_4_0.toml --record`` on the routed layout
gave the following lines (excerpt).

::

  PASS  lock         3 of 3 items passed
  PASS  frozen       7 of 7 items passed
  PASS  slack        36 of 36 items passed
  PASS  lvs          7 of 7 items passed
  PASS  routing      5 of 5 items passed
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed
  PASS  goals        4 of 4 items passed
  SIGNOFF PASS ananke_rbs_4_0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures are given in the following table.

=========================================  ==========================================
Check                                      Result
=========================================  ==========================================
slack                                      setup +51.3 ps at SS in func mode,
                                           hold +21.7 ps (shift mode, FF)
corners, parasitics, electrical, clocks    pass
crossings                                  12 of 12, all eight bits of the
                                           read-data write pointer within the
                                           1,000 ps bound (643 ps or more
                                           to spare at SS)
ir                                         VDD 1.48%, VSS 1.53%
frozen                                     no change of ports, pins, pin order,
                                           outline, M8, M9 or V8 against 1.3
goals                                      workload and latency_100ns at 1,000
                                           beats per kcycle, die 18,475.8 um2
routing, drc, lvs                          0 router violations, 0 DRC markers,
                                           no short or open
gatesim, bench, coverage, equiv, rtl       pass
mutants                                    28 of 30, control 20 of 20
record                                     not applicable with ``--record``,
                                           22 figures written to
                                           ``runs/signoff.csv``
=========================================  ==========================================

The run also gives 44,051 placed cells, 31,696 synthesized cells, block
power of 64.98 mW at SS with 55.70 mW in the macros, and 353,623 um of
wire on M2 to M7 with none on M8 or M9. The two surviving mutants are
those of run 040: run 012's survivor in ``u_issue.ar_empty`` and FIFO slice
0's write clock inverted.

The sign-off run of ``make RELEASE=4_0 signoff_level`` ran on the same
layout while ``signoff/pending`` still held the rows of the knot. It
failed routing, drc and lvs only because nothing failed under those rows,
and its figures equal those of the record run. The rows were then
removed.

3 Clocks, power and own checks
==============================

The clock report passes in both modes at SS, TT and FF. The mean
insertion of each domain in func mode against release 1.3's is given in
the following table, in ps.

========  ======  ===========  ===========  ======  =========
Domain    Corner  Release 1.3  Release 4.0  Change  Tolerance
========  ======  ===========  ===========  ======  =========
clk_core  SS      288.4        296.9        +8.5    10
clk_mc    SS      230.1        236.0        +5.9    10
clk_core  FF      169.9        173.0        +3.1    10
clk_mc    FF      136.7        139.5        +2.8    10
========  ======  ===========  ===========  ======  =========

At SS the largest insertion of clk_core is 315.8 ps in func mode and
319.4 ps in shift mode, with a skew of 40.6 ps, and that of clk_mc is
237.5 ps with a skew of 10.5 ps. The port registers lie within 11.2 ps of
their domain's mean at FF and 8.3 ps at SS. The worst clock-pin slew is
41.7 ps at TT and 49.8 ps at SS.

The power of the standard cells beside release 1.3, measured in one run
of the power script with 1.2's bench and windows at SS and the macros
left out, is given in the following table.

==========================  ===========  ===========  ========
Figure at SS                Release 1.3  Release 4.0  Change
==========================  ===========  ===========  ========
Workload power, mW          9.37         9.78         +4.3%
Leakage, mW                 0.098        0.116        +18.7%
Idle power, mW              0.249        0.265        +6.3%
Idle ratio                  2.66%        2.71%        limit 15%
==========================  ===========  ===========  ========

The own checks of the level passed: scan shift through all 8 chains, no
control output unknown after reset, SLVT 0.2%, utilization 58.19% on the
plan's basis, idle ratio 2.78% (own check), gate_idle 12 of 12, SE on
scan_en at every one of 413 clock gates, the spare mix in all 34
clusters and the latency probe (9 cycles). The records' 2,240 registers
sit behind 192 leaf gates, and no bank is ungated in 4.0 that 1.3 gates
(run 040).

4 Pictures
==========

The pictures of release 4.0 in ``doc/images`` are given in the following
table.

=====================================  ==================================================
Picture                                Content
=====================================  ==================================================
``release_4_0_floorplan.png``          frozen floorplan of run 041, region guides,
                                       macros and M6 straps
``release_4_0_layout.png``             routed layout, clock regions, 34 spare clusters
                                       and 408 leaf clock gates
``release_4_0_regions.png``            registers by clock region, macros and clock roots
``release_4_0_congestion.png``         usage of the route that detailed routing follows
``release_4_0_trial_congestion.png``   route after the trees of the placed trial (041)
=====================================  ==================================================

5 Open
======

- The views' read-back (12 of 12) and the release run of 4.0 (SIGNOFF
  PASS, 30 checks) are in run 043; the release runs of the other levels
  and a clean build of all seven are not.
- The router notes one M5 spacing marker among cells, supplies or
  blockages that it leaves out of its count (``9_route.log``); sign-off's
  drc check passes.
- No clean ``make signoff`` of all seven levels has run since the route
  script changed. Releases 2.0, 1.3 and 3.0 were rebuilt to their digests
  one by one in the project folder.

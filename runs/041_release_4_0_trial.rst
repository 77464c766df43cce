=============================================================
041 Release 4.0 floorplans and placed trial
=============================================================

Release 4.0 lays release 1.3 with the doubled credit loop out in the 1.x
die and core (Ananke-RBS design plan, section 15). Its netlist has 31,705
cells and four FIFO RAMs 5.60 um taller than 1.3's, so the channel below
the size band narrows from 22.88 um to 15.12 um once the FIFO row is
lifted, and standard cells take 44% of the core less macros against 38%.
Each floorplan was judged by the global route after the clock trees and
their repair, routed as the routing stage routes it (timed, both modes).
The figures come from the rules of commit 4a14df6, with the placer and
routing settings of the table given on make's command line for the trials
that are not the frozen one, each in a folder of its own
(``LAYOUT_DIR=build/ananke_rbs/try40...``), made with::

  make RELEASE=4_0 cts
  make RELEASE=4_0 trial        # layout_check, trial_paths, trial_paths_cts, trial_route,
                                # trial_image, slvt_share, utilization, early, trial_frozen
  make RELEASE=4_0 layout_check_cases
  python3 scripts/usage_compare.py \
    --layout 3.0 build/ananke_rbs/release_3_0/trial/route_usage.csv build/ananke_rbs/release_3_0/2_floorplan.def \
    --layout 1.3 build/ananke_rbs/release_1_3/trial_cts/route_usage.csv build/ananke_rbs/release_1_3/2_floorplan.def \
    --layout 4.0 build/ananke_rbs/release_4_0/trial/route_usage.csv build/ananke_rbs/release_4_0/2_floorplan.def \
    --box 3.0 channel 77.328 32.32 122.768 43.296 --box 1.3 channel 77.328 30.16 122.768 53.04 \
    --box 4.0 channel 77.344 37.92 122.792 53.04 --horizontal-limit channel --horizontal-limit return

The channel box runs over the FIFO row, from its west edge to its east
edge and from its top to the size band.

1 Floorplans
============

The trials are given in the following table. Overflow is the router's
figure at the end of the route after the trees, in gcell edges over the
adjusted capacity, and the wires are horizontal wires per gcell.

=====  ============================================================  ========  ======  =======  =======
Trial  Floorplan and placement                                       Overflow  Window  Return   Channel
=====  ============================================================  ========  ======  =======  =======
FP1    3.0's measures: window guide 4,805 um2, FIFO row lifted 2.16  10        10.45   6.75     5.10
       um over a cell-free corridor, strips 6 um, M6 and M7
       reserve 15%
FP2    window guide 5,630 um2 (axi strip 24.3 um), strips 3 um        17        9.06    6.55     4.92
FP3    FP2 without the lift and the strips                            205       9.92    6.59     6.45
P1     FP2, the placer reading congestion from the global router      17        9.06    6.55     4.92
P2     FP2, the placer spreading to 0.95 of the routing capacity      10        8.97    6.33     4.73
P3     P2 with the M2 to M5 reserve at 20%                            6         8.94    6.37     4.72
P4     FP2, spreading to 0.90                                         3         8.79    6.25     4.78
P5     FP2, spreading to 0.85                                         1         9.06    6.23     5.29
P6     FP1, spreading to 0.90                                         none      8.99    6.40     4.85
P7     FP1 with strips 3 um, spreading to 0.90                        6         9.35    6.65     4.98
P8     FP1 with strips 3 um, spreading to 0.85                        none      8.98    6.30     4.60
Final  P8 with the FIFO RAMs stepped so that an M5 track lies 4 nm    none      9.15    6.29     4.63
       outside their pin edges (section 3)
=====  ============================================================  ========  ======  =======  =======

In FP1 all ten edges over lay in the window, at x 142 to 162 um and y
30 to 65 um, on M3 and M4. The congested nets there are the picker's:
the age matrix (``age_row[].age_column[].row_older``, 1,128 flops),
``row_hit`` and ``valid``. The cause is the lost spill area. In release
1.3 about 10 to 15% of the channel over the FIFO row (x 60 to 110 um, y 30
to 50 um) held window cells and kept the window's cells at 42 to 50% of
the area. In 4.0 the records fill the return region and its channel
(the return region's cells grew from 1,089 to 1,618 um2), so the window
packs to 50 to 56% around its picker, and its horizontal wires rose 19%
over 1.3's (10.45 against 8.77).

FP2 gave the window the axi strip's spare height (its cells need 13.8 um
of the 33.8 um strip). The window's mean demand fell to 9.06, but the
placer still packed the picker into a hill (x 125 to 175 um, y 15 to 75
um, both directions), and the bigger guide stretched the window's own
nets across its middle (430 nets crossed a 20 x 14 um box of the hill
without a pin in it, against 175 in release 3.0). FP3 showed that the
lift is still needed: without it the FIFO data that cross under the row
overflow the die margin below the FIFO RAMs (x 115 um), as in 3.0.

The hill was then flattened by the placer's own spreading, which
inflates the cells of congested bins until its routing estimate stays
under a target share of the capacity. Reading congestion from the global
router instead of the placer's estimate changed nothing (P1). At 0.95,
0.90 and 0.85 of the capacity the overflow fell to 10, 3 and 1 edge on
FP2 (P2, P4, P5). A lower routing reserve on M2 to M5 (P3) was not taken,
since it only moves the yardstick. On FP1's compact window, 0.90 ended
without overflow but left the return region at 6.40 wires, over 3.0's
6.35 (P6). FP1 with the strips halved again to 3 um, which give part of
the channel back to the return region, ended without overflow at 0.85 and
met both targets (P8): that floorplan was frozen. A shorter strip with
0.90 left 6 edges (P7), so the strip alone does not explain P8. The
spreading keeps the placement at 59% (design area 10,099 um2) and raised
the placed worst slack to +24.7 ps, which repair after the trees brings to
the margin.

2 Usage against releases 1.3 and 3.0
====================================

The routes after the trees of the three releases are compared in the
following table. Usage counts blocked tracks and the layer reserve (15%
on M6 and M7 in 3.0 and 4.0, 25% in 1.3), so the wires per gcell are the
measure of demand.

=============================================  =============  =============  =============
Figure                                         Release 1.3    Release 3.0    Release 4.0
=============================================  =============  =============  =============
Overflow after the trees                       none           none           none
Horizontal gcells over 90% / 100%              9,150 / 0      7,760 / 0      6,900 / 0
Vertical gcells over 90% / 100%                1,996 / 0      1,872 / 0      1,450 / 0
Channel over the FIFO row, horizontal wires    7.84           9.15           4.63
Return region, horizontal wires                5.43           6.35           6.29
Axi region, horizontal wires                   7.22           7.56           7.50
Window, horizontal wires                       8.77           8.92           9.15
Window, vertical wires                         9.07           9.01           8.86
=============================================  =============  =============  =============

Both targets of design review R29 are met: over the FIFO row 4.63 wires
against 3.0's 9.15, and in the return region 6.29 against 6.35
(``--horizontal-limit`` passes both). The window, which the plan set no
target for in 4.0, carries 9.15 horizontal wires, 4.3% above 1.3's and
2.6% above 3.0's. The fullest gcells of 4.0 are those of 1.3 and 3.0:
horizontal tracks at the queue RAM's pin edge (x 2.3 to 2.9 um, blocked
to 100% by its pins and the straps), and vertical ones at the FIFO RAMs'
pin edges (x 86.1 and 115.7 um) and in the window (x 153.3 um, y 41.0
um). The usage map is ``doc/images/release_4_0_trial_congestion.png``.

3 FIFO RAM pin edges
====================

The register file of the FIFO RAMs, fakeregfile_128x64, runs its supply
stripes on M4 to 48 nm from its pin edge, where the 64x64 file of release
1.x stops them at 96 nm. The first detailed route of the frozen floorplan
left 645 violations, all on the pin edges of FIFO RAMs 0 and 1 at x
77.33 and 94.05 um: end-of-line keep-out, spacing and shorts between the
pins' access vias and the stripes (``9_route_drc.rpt``). Those two RAMs
had an M5 track over their pins or just inside their edge, and the router
dropped vias there, inside the macro; RAMs 2 and 3, with a track just
outside the edge or none over the pins, were clean. The floorplan
therefore steps each FIFO RAM east by 0 to 40 nm so that an M5 track lies
4 nm outside its pin edge (``FIFO_PIN_TRACK_OFFSET``): RAMs 0 to 3 move by
16, 40, 0 and 24 nm. A first rule, which only kept tracks off the pins,
still left 136 violations at RAM 3 and was replaced. The route after the
trees of the final floorplan stays without overflow, with the usage of
section 2. The routed closure of these pins is in run 042.

4 Paths and ports
=================

The worst setup slack of each class at SS in func mode is given in the
following table, with ideal clocks on the placed layout and with the
trees' arrivals after the clock-tree stage and its repair, both on
placement estimates.

=====================================  ==========  ===========
Class or group                         Placed, ps  Trees, ps
=====================================  ==========  ===========
Issue stage into row_hit               +70.2       +80.5
Issue stage into bursts and open rows  +177.3      +159.5
Compare and reduce                     +91.4       +77.5
Insert fanout                          +190.4      +89.2
Leaf gate enables                      +192.5      +77.4
Crossings                              +331.9      +297.0
Request and return ports               +114.2      +75.9
AXI ports                              +188.9      +87.3
Other clk_core paths                   +24.7       +82.8
Records' read on the return beat path  +149.0      +92.5
Credit test                            +129.7      +77.5
Widened counts                         +24.7       +87.7
=====================================  ==========  ===========

The placed worst path runs from the FIFO read pointer's Gray code through
the empty test, the record pop and the record count into the cut count,
one of the widened counts; repair after the trees takes it to +87.7 ps.
The records' 64-to-1 read keeps +92.5 ps after the trees. The port paths
inside the block after the trees take 503.7 ps for the return ports'
input (``ret_ready`` to ``ret_data``) and 424.1 ps for the AXI input, within
the budgets of about 580 and 490 ps at the 900 MHz clocks (design plan,
section 9.2).

5 Other checks of the trial
===========================

The floorplan check passes 81 of 81 items on the placed layout, with the
1.x die and core and 4.0's utilization of 57.1% on the floorplan basis, and
its cases reject a copy with the core one row short and the five other
faulty copies (7 of 7). Utilization is 58.19% on the plan basis (target
58.2 +- 1.5, design review R30) and SLVT 4.5% of the placed cells. The
early sign-off run on the placed DEF passes lock, placement, constrained,
sdc and exceptions, and the frozen check on the placed DEF reports no
change of ports, pins, pin order, outline, M8, M9 or V8 against release
1.3's final DEF.

6 Open
======

- The window's horizontal demand is 9.15 wires per gcell, above 1.3's and
  3.0's; the plan sets no target for it in 4.0, and the route after the
  trees has no overflow there.
- The frozen floorplan holds its routing targets only with the placer's
  spreading at 0.85; on FP2 the same setting left one edge, so the margin
  is thin.

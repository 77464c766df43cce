=============================================================
037 Release 3.0 floorplans and placed trial
=============================================================

Release 3.0 is release 1.3 laid out in a die of 190.08 x 87.48 um, 9.72 um
shorter, with the south edge and its pins unchanged (Ananke-RBS design
plan, section 14). Its sources and synthesis are those of 1.3 (the same
netlist, 29,540 cells with 312 leaf clock gates), built in
``build/ananke_rbs/release_3_0``. Three floorplans were laid out and judged
by the global route after the clock trees and their repair, routed as the
routing stage routes it (timed, both modes). The figures come from the
rules of commit abadc10, made with::

  make RELEASE=3_0 place cts
  make RELEASE=3_0 trial        # layout_check, pin_check, trial_paths, trial_paths_cts,
                                # trial_route, trial_image, slvt_share, utilization,
                                # early, trial_frozen
  make RELEASE=1_3 TRIAL_ROUTE_STAGE=7_cts TRIAL_DIR=build/ananke_rbs/release_1_3/trial_cts trial_route
  python3 scripts/usage_compare.py --window-limit \
    --layout 1.3 build/ananke_rbs/release_1_3/trial_cts/route_usage.csv build/ananke_rbs/release_1_3/2_floorplan.def \
    --layout 3.0 build/ananke_rbs/release_3_0/trial/route_usage.csv build/ananke_rbs/release_3_0/2_floorplan.def

The first two floorplans were built in folders of their own with the
settings of the table below given on make's command line
(``LAYOUT_DIR=build/ananke_rbs/try30fp1`` and ``try30fp2``).

1 Floorplans
============

The floorplans and their routes after the trees are compared in the
following table. Overflow is the router's figure at the end of the route,
in gcell edges over the adjusted capacity.

====  =====================================================  ==========  ================
FP    Settings                                               Overflow    Window wires
====  =====================================================  ==========  ================
1     1.x scripts at the new outline: FIFO row on the core   3 edges     9.67 per gcell
      edge, guides sized at the core's density, strips 12
      um, M6 and M7 reserve 25%
2     window guide kept at 1.3's 4,805 um2, strips 6 um,     21 edges    9.07 per gcell
      M6 straps left out over the FIFO row, M6 and M7
      reserve 15%, size band on the M4 pitch
3     FP2 with the FIFO row 2.16 um (eight rows) above the   none        8.92 per gcell
      core edge over a cell-free corridor, M6 straps kept
====  =====================================================  ==========  ================

Release 1.3's route after the trees has 8.77 horizontal wires per gcell in
its window guide. FP1 had three single-track overflows: one on M6 over the
east edge of the fourth FIFO RAM (122.0, 9.1 um), where the FIFO data
cross the RAM row on M6 alone, and two in the window (136.8, 40.5 and 42.8
um). The derived guides put the axi strip (33.75 um) under most of the
window's south part, and the window's horizontal demand rose by 10%.

FP2 kept the window's guide area, halved the strips at the macros' inner
ends, which otherwise covered the whole 13.16 um channel between the FIFO
row and the size band at 30% density, and took the M6 straps off the FIFO
row, where M6 is the only horizontal layer. Its overflow moved into the
die margin below the FIFO RAMs (x 115 to 116 um), where the FIFO data take
the only corridor under the row with every layer, and onto M6 at the RAMs'
pin edges. An earlier build of FP2 also had its size RAMs half an M4 pitch
off their tracks (origin y 43.32 um), which detailed routing refused
(556 pins without an access point, ``tools/logs/run036_first_route.txt``); the floorplan check now fails such a
macro (item "macro on the M4 pitch"), as it did on that placed DEF.

FP3 lifts the FIFO row by eight rows over a corridor that holds no cells,
so the crossing data have 4.32 um of every horizontal layer below the RAMs.
A first FP3 at a lift of 1.10 um with the M6 straps left out routed clean,
but sign-off's static drop read 5.85% (VDD) and 5.22% (VSS) at the FIFO
RAMs, whose M5 straps then reached M6 only beyond the row; with the straps
kept and the same lift, 2 edges stayed over after repair. At 2.16 um with
the straps kept, the route after the trees and the route after repair end
without overflow and the drop is 2.03%, so FP3 is the floorplan of the
release and is frozen. The size RAMs stand 0.024 um below the core's north
edge, the nearest M4-pitch origin.

Three other changes were tried on FP2 and taken out: a 50 to 55% density
cap on the window's guide pushed the rest of the core to 70 to 73% and
left 2,122 to 3,469 edges over; the placer's routability target at 0.9 and
0.95 left 7 to 12 edges; a lift of 1.62 um left 2 edges after repair.

2 Usage against release 1.3
===========================

Both routes after the trees, timed as the routing stage routes them, are
compared in the following table (``scripts/usage_compare.py``). Usage
counts blocked tracks and the layer reserve, which is 15% on M6 and M7 in
3.0 and 25% in 1.3, so the wires per gcell are the measure of demand.

============================================  ==============  ==============
Figure                                        Release 1.3     Release 3.0
============================================  ==============  ==============
Horizontal gcells over 90% / 100%             9,150 / 0       7,760 / 0
Vertical gcells over 90% / 100%               1,996 / 0       1,872 / 0
Window, horizontal usage mean, wires          67.4%, 8.77     67.2%, 8.92
Return, horizontal usage mean, wires          63.3%, 5.43     66.3%, 6.35
Axi, horizontal usage mean, wires             70.3%, 7.22     70.8%, 7.56
Window, vertical usage mean, wires            68.1%, 9.07     66.8%, 9.01
============================================  ==============  ==============

The window's horizontal demand per gcell is 1.7% above 1.3's (8.92
against 8.77 wires), so the routing target of the plan is missed by that
much, against 10% for FP1 and the 18% that the plan feared
(``--window-limit`` fails on it). The return region, which took the cut,
carries 17% more. The fullest gcells of 3.0 are the ones 1.3 has too,
horizontal tracks at the queue RAM's pin edge on the west (x 2.3 to 3.4
um, blocked to 100% by its pins and the straps), and vertical ones in the
axi region east of the FIFO row (139.7 to 141.4 um, y 21.7 to 22.8 um) and
in the window's south part (153.3 to 154.5 um, y 29 to 33 um). Over the
channel between the FIFO row and the size band (R28; x 77.3 to 122.8
um, y 32.3 to 43.3 um) no gcell is full: the fullest reaches 97.3%, and
53 of its 3,002 gcell directions are over 90%.
The usage map is ``doc/images/release_3_0_trial_congestion.png``.

3 Paths and ports
=================

The worst setup slack of each class at SS in func mode is given in the
following table, with ideal clocks on the placed layout and with the
trees' arrivals after the clock-tree stage, both on placement estimates.

=====================================  ==========  ===========
Class                                  Placed, ps  Trees, ps
=====================================  ==========  ===========
Issue stage into row_hit               +147.9      +80.3
Issue stage into bursts and open rows  +325.2      +151.3
Compare and reduce                     +212.6      +80.3
Insert fanout                          +233.1      +85.9
Leaf gate enables                      +227.4      +81.2
Request and return ports               +187.8      +87.2
AXI ports                              +189.5      +92.7
Other clk_core paths                   +78.0       +75.9
Credit path (from issue_count)         -           +128.4
=====================================  ==========  ===========

Repair after the trees works to a 40 ps margin, and leakage recovery
then spends the slack down to its floor, so the figures after the trees
sit near +80 ps. The port paths inside the block after the trees take
497.7 ps for the return ports' input and 420.9 ps for the AXI input, with
89.2 and 92.7 ps of slack. Both lie within the budgets inside the block at
the 900 MHz clocks of 3.0, about 580 and 490 ps (Ananke-RBS design plan,
section 9.2). R20's bounds of about 490 and 400 ps belong to release 2.0,
the 1 GHz grade.

4 Floorplan check and early sign-off
====================================

``make RELEASE=3_0 layout_check`` passes 81 items at the new outline: the
core 185.76 x 83.16 um and die 190.08 x 87.48 um, utilization 58.7% on the
floorplan's basis (scan netlist, taps and macros), every macro on its edge
and on the M4 pitch, the FIFO row 2.16 um above the south edge, pin sides,
routing layers M2 to M7, and eight chains with the 32 spare flops outside
them. The pin check holds all 669 south pins to 1.3's layer, shape and x
and the 24 north pins to their order; the north edge moved down 9.72 um.
Utilization on the plan's basis (placed, spares left out) is 59.79%, SLVT
0.5% of cells at placement.

``make RELEASE=3_0 early`` (``signoff run --early`` on the placed DEF)
gave SIGNOFF PARTIAL, the best verdict of an early run, with lock,
placement (taps on their rows), sdc (22 of 22), constrained (40,382 timed
endpoints) and exceptions (29) passing. ``make RELEASE=3_0 trial_frozen``
ran the frozen check of the level on the placed DEF: ports and pin order
against release 1.3's final DEF, 0 changes each.

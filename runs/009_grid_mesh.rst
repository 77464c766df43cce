=========================================
009 Grid mesh and bump sites for IR drop
=========================================

The whole sign-off run (007) failed drc on the grid's via stacks from M6 to
M9 and ir on both rails. The stacks now step down through M7 straps of
0.544 um, joined to M6 at a cut pitch of 0.078 um and to M8 with the default
arrays, as in the trial of run 006. On the rebuilt layout drc, grid, lvs and
routing passed, and that grid was committed alone (e3d1427). Its drop was
that of the trial, 5.39% on VDD and 12.94% on VSS.

Cause
=====

VSS dropped twice as much as VDD for a reason outside the grid's density.
Both rails had 15 bumps, but each VDD bump overlapped a crossing of the VDD
M8 and M9 straps, while each VSS bump lay 2.44 um off the nearest VSS M8
strap. Its current had to run along the 1.6 um M9 strap (0.4 ohm a square)
before it reached a via into the mesh. The via counts of the two rails and
the straps over the macros' M4 supply pins were alike.

Most of the rest arose below M9. Fed every 4 um along every M9 strap, the
grid of run 006 still dropped 3.9% on VDD and 4.1% on VSS. The worst nodes
were always the FIFO RAMs on the south edge, each drawing 6.8 mW
(10.8 mA). FIFO RAMs 1 and 2 had their M4 supply stripes crossed by one M5
strap of each rail, the 0.12 um M5 straps (3.9 ohm/um) met M6 through two
cuts, and the M7 straps (0.74 ohm/um) stood 20 um apart on each rail with
pieces up to 10 um long between M8 straps.

Fix
===

The grid now has M5 straps of 0.216 um and M6 straps of 0.288 um every
2.7 um, and M7, M8 and M9 straps every 5 um on each rail (M7 0.544 um, M8
and M9 1.5 um with 1.0 um between the rails). Three M5 straps of each rail
cross every FIFO RAM, and the M2 rails meet an M5 strap twice as often. The
straps of one rail on M7, M8 and M9 line up, and the mesh pitch divides the
bump pitch, so each bump lies on a crossing of its own rail. The bumps stay
on the same 40 um grid: VDD moved by 1.10 um in x and 0.06 um in y, VSS by
2.44 um in y.

Candidate grids were screened by a static analysis of the routed layout of
run 008 with the cell powers of the sign-off run, which gave the sign-off
figures of the old grid within 0.03 points. The following table lists the
steps, each added to the one above.

========================================================  ========  ========
Grid (screening estimate)                                 VDD (%)   VSS (%)
========================================================  ========  ========
M7 straps under the M9 straps, bumps of run 008           5.38      12.91
Bumps on crossings of their own rail                      5.49      5.79
M5 and M6 every 2.7 um, M7 to M9 every 10 um              2.68      2.53
M7 every 5 um                                             2.45      2.27
M5 straps 0.216 um wide                                   2.17      2.00
M8 and M9 1.5 um wide every 5 um (chosen)                 1.65      1.65
========================================================  ========  ========

M6 straps of 0.544 um gave 1.47% and 1.49% but take 40% of the M6 tracks,
and M5 straps of the macro grid over the macros gave nothing once the core
M5 straps stood 2.7 um apart. Neither was kept.

Results
=======

The following table compares the layouts. The drop before is that
of the run 007 layout with the bump map of run 008.

=====================================  ===========  ===========
Figure                                 Before       After
=====================================  ===========  ===========
IR drop VDD (%)                        5.81         1.67
IR drop VSS (%)                        8.92         1.67
Worst drop VDD / VSS (mV)              36.6 / 56.2  10.5 / 10.5
drc markers judged                     576          0
Global route overflow (tracks)         36           97
Router markers                         0            0
Worst setup slack, flow (ps)           +109.9       +76.1
Worst hold slack, flow (ps)            +15.4        +15.9
Worst setup slack, sign-off (ns)       +0.1204      +0.0963
Worst hold slack, sign-off (ns)        +0.0144      +0.0136
=====================================  ===========  ===========

Report lines::

  PASS  ir   2 of 2 items passed
        drop/VDD: 1.6654 % (at most 2.5), 10.5 mV at g_fifo_ram[2].u_fifo_ram.u_macro (110.228, 16.08)
        drop/VSS: 1.6702 % (at most 2.5), 10.5 mV at g_fifo_ram[1].u_fifo_ram.u_macro (89.868, 16.08)
  PASS  drc  3 of 3 items passed
  PASS  grid, lvs, routing

A whole flow from the floorplan to the GDS takes about 2 minutes on eight
threads. The official build was rebuilt from the committed grid and its DEF
is the one that ir and drc judged. Sign-off's slack, electrical and clocks
checks passed on it. The sign-off figures before are those of run 008.

Power of the macros
===================

The macros count 55.8 mW of the 68.0 mW. Their Liberty power in the
workload run is 33.8 mW (4.82 to 4.85 mW for each FIFO RAM, 4.73 mW for the
queue RAM and 2.43 mW for each size RAM), and the 22 mW of the locked limits
are added per instance on top. The design plan (section 8.2) gives the
macros 22 mW in all, so 33.8 mW is counted twice. The drop passes with it.

Open points
===========

The whole sign-off was not run on this layout. The deck ran on 40 of the
200 windows, and its markers of rules that stock blocks break too, which are
not judged, rose from 22,007 to 82,227, nearly all V5 to V7 AUX.2 and
V2.M3.AUX.2 at the added grid vias. Global routing overflows more, and setup
slack fell by 24 ps at sign-off. The screening analysis is no part of the
flow.

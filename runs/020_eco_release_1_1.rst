========================================
020 Release 1.1 as an ECO on release 1.0
========================================

Release 1.1 changes one rule: ``irq_error`` is also set by every return
beat that transfers with ``ret_error`` = 1, and a set wins over the clear
of a CONFIG on the same edge (Ananke-RBS interface specification, section
6.3; RTL commit 2ea6288, bench run 018). The register moved from the
intake region's gated clock to the free branch of clk_core, so that a beat
sets it while the intake gate is closed (Ananke-RBS design plan, section
6.1). The change was made as an ECO on the routed, filled layout of
release 1.0, not by a new run from synthesis, and the same stage added the
spare cells. The layout is that of commit 3dc1795 and later, made with::

  make release_1_0     # commit 7785f27 rebuilt by its own flow
  make eco eco_gds     # the ECO stage, flow/eco.mk
  make signoff_record  # whole sign-off, renews runs/signoff.csv

The rebuilt release 1.0 gave the final DEF of run 016 (SHA-256
f4d6f2c8...4b42e, checked by the target). The ECO stage took 76 s at four
threads, and two runs of it gave the same final DEF.

1 ECO stage
===========

The stage runs the following steps on the database of release 1.0.

1. The new RTL is synthesized (32,897 cells, against 32,624 for release
   1.0). The ECO takes only the changed register's cone from it.
2. The fan-in cone of ``u_intake.irq_error`` in the new netlist is traced
   back to registers and input ports, and copied into the database: 10
   cells (AO32x1, OA33x2, OR3x1, AND2x2, INVx13 and five INVx1) on nine
   inputs, which are the QN nets of head_valid, head[45], head[46],
   ret_valid, ret_error, irq_error itself and the reset synchronizer, and
   the buffered nets of ``ret_ready`` and ``scan_mode``.
3. The old cone is swept back from the register as far as its gates drive
   nothing else: 2 cells (``_58143_``, ``_58144_``).
4. The register's clock pin moves from ``clknet_leaf_3__08066_`` (intake
   gate) to ``clknet_leaf_0__08069_``, the nearest leaf of clk_core's
   free branch, whose buffer stands 24.6 um away. No clock buffer is added
   or moved.
5. The spare clusters are placed (section 2).
6. Every start cell is locked while the new cells are legalized. The
   largest move was 9.1 um (the copied inverter of ``scan_mode``).
7. The 27 nets whose pins changed lose their wires and are routed again
   with the 41 new tie nets, by an incremental global route and a detailed
   route. The global route had no overflow and the detailed route ended
   with no violation.
8. The layout is filled (237,088 fill cells), and the final database, DEF,
   netlist, SPEF (OpenROAD's extraction, run 019) and GDS are written.

The router took up the wires of port nets near the changed nets in a first
trial and could not route them again to their pins at the die's edge: 527
port nets were left open. The stage now holds the 675 port nets whose pins
are unchanged as special nets while it routes, and restores them after.
No timing repair runs in the stage. The flow's timing after the ECO was
118.0 ps of setup and 8.7 ps of hold slack.

2 Spare cells
=============

The spares stand in 41 clusters among the registers of the five clock
regions, at the centres of a k-means split of each region's registers,
with their number shared by register count and at least three a region.
Each cluster holds two INVx2, two BUFx2, two NAND2x1, two NOR2x1, one
AO22x1, one SDFHx1 and a TIELOx1 whose net ties every input, the flop's
clock included. Outputs are open, and the flops stand outside the scan
chains. Every name matches ``spare_*``. The counts are given in the
following table.

==========  ========  =====
Region      Clusters  Cells
==========  ========  =====
intake      3         33
size_table  3         33
window      21        231
return      11        121
axi         3         33
all         41        451
==========  ========  =====

The 451 cells are 1.09% of the 41,322 standard cells of the start. The
routed layout picture (doc/images/layout.png) outlines each cluster.

3 Frozen check and equivalence
==============================

The sign-off configuration freezes ports, pins, pin order, outline, clock
tree and placement against the final DEF of release 1.0, and excepts only
the two swept cells, ``spare_*`` and ``u_intake.irq_error*``. The record
run gave::

  PASS  frozen       7 of 7 items passed, 164 s
  PASS  equiv        6 of 6 items passed, 157 s
  PASS  rtl          6 of 6 items passed, 383 s

Without the exception list the check printed the 41 spare flops and the
moved register under clock_tree, and the two swept cells under placement.
Its figures are given in the following table.

==============  =====
Figure          Value
==============  =====
cells_added     461
cells_removed   2
cells_resized   0
cells_moved     0
nets_rerouted   127
==============  =====

The stage routed 68 nets (27 with changed pins and the 41 tie nets), and
the others counted are neighbours whose wires the router moved. equiv
compares with the resynthesized
netlist (files.synth). ``make equiv_eco`` proved the ECO netlist equal to
the new RTL in 11 s (EQUIVALENT, exit 0). It dropped 239,902 instances of
the candidate that reach no compared point, the fill, taps and spares
among them.

4 Sign-off
==========

``make signoff_record`` gave::

  PASS  clocks       13 of 13 items passed, 532 s
  PASS  ir           2 of 2 items passed, 627 s
  PASS  gatesim      24 of 24 items passed, 636 s
  PASS  drc          3 of 3 items passed, 648 s
  PASS  mutants      2 of 2 items passed, 694 s
  SIGNOFF PASS ananke_rbs: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

An earlier whole run on the same layout failed only the record check
(excepted endpoints 3,378 against 3,376 recorded), because the new paths
into ``irq_error`` add two excepted endpoints, so the record was renewed.

5 Before and after
==================

The sign-off figures of release 1.0 (run 016) and 1.1 are given in the
following table, generated by ``scripts/release_compare.py`` from the two
report.json files.

=============================  =============  =============
Figure                         1.0 (run 016)  1.1 (run 020)
=============================  =============  =============
Setup slack, func, SS, ps              130.6          130.6
Setup slack, func, TT, ps              265.3          265.2
Setup slack, func, FF, ps              329.9          329.9
Setup slack, shift, SS, ps           4,923.6        4,924.5
Setup slack, shift, TT, ps           5,253.0        5,254.0
Setup slack, shift, FF, ps           5,428.2        5,428.2
Hold slack, func, SS, ps                39.5           27.3
Hold slack, func, TT, ps                27.1           20.8
Hold slack, func, FF, ps                15.4           9.82
Hold slack, shift, SS, ps               23.4           24.5
Hold slack, shift, TT, ps               15.4           16.5
Hold slack, shift, FF, ps               7.28           7.28
Static IR drop, worst rail, %           1.96           1.96
Placed standard cells                 41,314         41,773
Synthesized cells                     32,624         32,897
Registers                              7,486          7,486
Core utilization, %                     57.8           58.1
Wire length, um                      365,300        365,918
Vias                                 474,731        476,481
Power on the workload, mW               67.9           67.9
Leakage power, mW                       1.49           1.49
Clock power, mW                         2.96           2.96
DRC violations                             0              0
Router violations                          0              0
=============================  =============  =============

The func hold slack fell because of the moved register. Its worst paths
are now the scan paths into and out of ``irq_error``: from
``u_queue.g_stream[4].write_pointer[3]`` to its SI (27.3 ps at SS) and
from its QN to the SI of ``u_intake.head[45]`` (9.8 ps at FF). The
worst hold of the block is unchanged (7.3 ps, shift FF, at ``scan_in[6]``).

The project's own figures were measured on both layouts with the same
extraction. Release 1.0 was measured again with OpenROAD's extraction (its
DEF and netlist with the SPEF of run 019), because the extraction of the
flow changed between the releases. They are given in the following table.

=====================================  ==============  ==============  =========
Figure                                 1.0             1.1             Limit
=====================================  ==============  ==============  =========
Insertion, clk_core, func SS, ps       289.3           289.3           350
Insertion, clk_mc, func SS, ps         234.6           234.7           350
Skew, clk_core / clk_mc, func SS, ps   23.8 / 5.4      23.7 / 5.4      80
Latest sink, intake / ungated, ps      277.4 / 273.3   277.4 / 274.5
Sinks, intake / ungated                676 / 9         675 / 10
Latest sink, size_table, ps            282.1           282.2
Latest sink, window / return, ps       289.3 / 281.8   289.3 / 281.8
Insertion, scan_clk core, shift SS     293.1           293.1           350
Clock-pin slew, TT, whole tree, ps     43.0            43.0            60
Clock-pin slew, TT, sign-off, ps       36.0            36.0            60
Idle standard-cell power ratio, SS     4.27%           4.32%           15%
SLVT share of cells                    3.2%            3.1%            32%
Global route overflow                  none            none            none
=====================================  ==============  ==============  =========

Per region and stage, the clock record of release 1.1 is written by ``make
clock_record`` into build/ananke_rbs/clock_report/record.rst. The idle
ratio rose by 0.05 points. The spare cells add leakage and ``irq_error``
adds one clock pin to the free branch, and the two shares were not
measured apart. The
clock-pin slew of 43.0 ps is the figure of the new extraction; run 016
read 54.6 ps on the same tree with the router's.

6 Own checks on release 1.1
===========================

The own checks on the ECO layout ended as given in the following table.

====================  =================================  ======
Check                 Figure                             Result
====================  =================================  ======
clock report          all six modes and corners          pass
scan shift            8 of 8 chains, 41 spares outside   pass
four-state            0 unknown outputs                  pass
SLVT share            3.1%                               pass
utilization           55.32% (placement of release 1.0)  pass
idle ratio            4.32%                              pass
gates closed at idle  12 of 12 runs                      pass
views read-back       12 of 12 items                     pass
====================  =================================  ======

The scan check first failed on the ECO netlist, with 7,486 of 7,527 scan
flops in chains. It now takes the spare pattern and fails if a spare flop
drives a net, which a copy of the netlist with one spare in use showed.

7 Not done and weaknesses
=========================

- The copied cone keeps synthesis's cell sizes, so the copied reset
  inverter is an INVx13 with one load. No cell was resized.
- The spare flops' clock pins are tied low, so a fix that uses one must
  also join it to a clock leaf, and to a chain if it is to be tested.
- The port nets are held only during the ECO's detailed route. A later ECO
  needs the same hold.
- No timing repair was run in the ECO. The new func hold paths pass with
  9.8 ps at FF.
- The release 1.0 figures of section 5 that come from the flow were
  measured again on its layout, not taken from the release's own records.

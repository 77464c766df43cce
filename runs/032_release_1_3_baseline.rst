=====================================================
032 Release 1.3 baseline: standard-cell power of 1.2
=====================================================

Release 1.3 is release 1.2 with less standard-cell power at the same clocks
(Ananke-RBS design plan, section 13). Its targets are set against release
1.2 as measured by the project's power script, so this run measures the
routed layout of 1.2 first. The script was extended for it: the figures
come from the rules of commit d55fc7e on the final layout of release 1.2
(DEF 7beb0c35), made with::

  make RELEASE=1_2 power_report

The script runs the bench's idle and workload tests on the routed netlist,
traces the measurement window of each, and has the router's timer report
power at SS per cell from the layout's extracted parasitics. Macros are left
out, and the 451 spare cells are counted apart. Every one of the 176,185
pins of the netlist was annotated from the traces, and the per-cell sums
agree with the timer's own groups to 0.1% (Clock 3.1098 mW in both). One
layout takes about 1.5 minutes.

1 By group
==========

Standard-cell power by group is given in the following table, in mW.

===========  ======  ========  =======
Group        Idle    Workload  Leakage
===========  ======  ========  =======
Registers    0.2375  7.4338    0.1776
Clock tree   0.1396  3.1098    0.0081
Logic        0.1758  2.3583    0.1450
All          0.5530  12.9019   0.3307
===========  ======  ========  =======

Idle power is 4.29% of the workload's. The own check ``idle_ratio`` reads
4.32%, because it counts the spare cells. Leakage is taken in the workload
window (0.4065 mW in the idle window, since leakage follows the cells'
states).

2 Leakage by threshold
======================

The standard cells leak 0.331 mW at SS, as design review R23 expected, not
the 1.49 mW of sign-off's block figure, which counts the macros. The split
by threshold is given in the following table, in mW, with cell counts.

==========  =============  =============  ==============
Group       SLVT           LVT            RVT
==========  =============  =============  ==============
Registers   0.0024 (10)    0.1752 (7476)  0 (0)
Clock tree  0 (0)          0.0081 (249)   0 (0)
Logic       0.0949 (1302)  0.0173 (1822)  0.0328 (30463)
==========  =============  =============  ==============

The LVT scan flops hold 53% of the leakage, and 1,302 SLVT logic cells
another 29%. Both are what leakage recovery works on.

3 By region
===========

Workload power by clock region is given in the following table, in mW. A
register or clock cell belongs to the region of the regional gate whose
clock reaches it. A logic cell belongs to the regions of the registers that
it drives, split evenly where it drives several (0.556 mW).

============  ========  ======  =========
Region        Workload  Idle    Registers
============  ========  ======  =========
intake        0.9676    0.0349  673
size_table    0.2929    0.0141  99
window        6.4727    0.2594  4,209
return        3.5388    0.0774  2,095
axi           1.3326    0.0172  386
ungated       0.1619    0.1492  24
outputs only  0.1354    0.0007  0
============  ========  ======  =========

Every regional gate is open through the whole workload window, so no
register clock edge is removed there. The window and return regions take
78% of the power and 84% of the registers.

4 Faulty inputs
===============

The comparison with release 1.2 was run on a copy of the 1.2 netlist with
every clock gate forced open (``make RELEASE=1_2 own_checks_cases``), and
failed all four targets of release 1.3: a workload cut of 0.00%, a leakage
cut of 0.00%, idle power 1,838% above 1.2's, and an idle ratio of 83.1%.
Runs with a missing SPEF, a failed bench run and a netlist that does not
belong to its layout (49,293 pins unannotated) each stopped with
``unreadable`` and exit status 1.

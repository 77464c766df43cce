======================
007 Whole sign-off run
======================

The whole sign-off ran once, on the layout of run 005 (commit 8c18703 with the
crossings, structure and power entries of the configuration), with eight jobs
in 12.5 minutes. It passed 25 checks and failed three: electrical, drc and ir.
Frozen, antenna, rebuilt, levels and faults had nothing to judge, and record
wrote its first figures.

electrical
  Nine pins over the slew limit, 587 ps against 320 ps at SS (366 ps at TT),
  on the buffer tree of scan_mode. Case analysis holds scan_mode in both
  modes, so no repair saw the tree. Mended in run 008.

drc
  The grid's via stacks from M6 to M9: 45 markers of M7.W.2 and 531 of
  V6.S.1-2-3, as in run 006. The signal and clock wiring is clean.

ir
  VDD 5.81% (36.6 mV) and VSS 12.05% (75.9 mV) against 2.5%, worst at the
  FIFO RAMs on the south edge. Cells right under a VSS feed point already read
  31 to 57 mV, so most of the drop arises around each feed point and on the
  way down to the rails, not between the bumps. The macros count 55.8 mW of the 68.0 mW: their Liberty
  internal power (33.7 mW) comes on top of the 22 mW that the limits add.

The following table gives the main figures of the run.

=====================================  ============
Figure                                 Value
=====================================  ============
Worst setup slack (ns)                 +0.1208
Worst hold slack (ns)                  +0.0164
Clock latency, clk_core SS (ns)        0.284
Clock skew (ns)                        0.062
Port skew (ns)                         0.050
Clock slew, TT (ps)                    34.5
Router markers                         0
DRC markers judged                     576
IR drop VDD / VSS (%)                  5.81 / 12.05
Power at SS (mW)                       68.0
Utilization (%)                        57.5
Placed cells                           41,143
=====================================  ============

Report lines::

  FAIL  electrical   9 of 13 items passed
        fail slew/func/SS: 9 pins over; worst rebuffer4648/A 0.5871 ns (at most 0.32)
  FAIL  ir           0 of 2 items passed
        fail drop/VSS: 12.053 % (at most 2.5), 75.9 mV at g_fifo_ram[1].u_fifo_ram.u_macro (89.868, 16.08)
  SIGNOFF FAIL ananke_rbs (not signed off): 25 passed; failed: ir, drc, electrical

=====================================================
034 Release 1.3 closure: leaf gates, recovery, power
=====================================================

This run takes the level ``ananke_rbs_1_3`` of run 033 through clock
trees, repair, leakage recovery, global and detailed routing, fill and GDS,
and judges it against release 1.2. The figures come from commit 93a45ee in
the project folder (the layout rules of commit 4daacbb, final DEF
``69d8988e``), made with::

  make RELEASE=1_3                          # through fill and GDS
  make RELEASE=1_3 signoff_record           # signoff run --record
  make RELEASE=1_3 clock_report clock_record clock_report_cases
  make RELEASE=1_3 power_targets spare_mix gate_se_check gate_se_check_cases
  make RELEASE=1_3 final_paths views views_check
  make RELEASE=1_3 layout_image regions_image congestion_image

Placement to GDS takes about 4 minutes at four threads, most of it in the
two recovery passes.

1 Closure steps
===============

The level closed in three builds, each fixing the cause that the one before
showed. Setup is the worst at SS in func mode from the flow's own extraction
of the routed layout, before and after the recovery on it.

=====  ===========================================  ======  ======  ======
Build  Change                                       Before  After   Hold
=====  ===========================================  ======  ======  ======
1      leaf gates, recovery at +80 and +50 ps       +44.3   +44.3   +16.7
2      leaf gates on LVT only, repair margin 40 ps  +74.6   +50.1   +16.1
3      recovery on the routed layout at +55 ps      +74.6   +55.6   +16.1
=====  ===========================================  ======  ======  ======

In the first build the tree builder sized 140 of the 312 leaf gates on SLVT
cells, which the plan does not allow, and repair worked to zero margin, so
the issue stage into ``row_hit`` ended at +44.3 ps, under the floor of +50
ps, before recovery touched it. The tree builder was then barred from
SLVT and RVT clock gates, and repair of the level given a margin of 40 ps.
The second build met +50.1 ps in the flow, which left no room for sign-off
to read the same wires a little differently, so the third keeps +55 ps on
the routed layout. Sign-off reads +56.1 ps on it.

Recovery after repair (placement estimates, floor +80 ps) moved 7,508 cells
up in threshold, most of them registers, and 481 down in size, and moved 59
back. On the routed layout (floor +55 ps) it moved 393 more up and 15 down.
Hold stayed at +16.1 ps (flow) through every pass. The cells by threshold
went as follows.

=======================  =======  ======  ======
Stage                    SLVT     LVT     RVT
=======================  =======  ======  ======
Before recovery          213      9,504   31,688
After recovery, placed   109      2,114   39,182
Routed, before           125      2,187   39,153
Routed, after            88       1,868   39,509
=======================  =======  ======  ======

Routing left no global-route overflow on the route after repair (the first
route after the trees overflowed on 8,906 edges and was repaired, as on the
other levels) and no detailed-routing violation.

2 Targets
=========

The targets of release 1.3 against the measured figures are given in the
following table. Power figures come from one run of the power script on
the routed layouts of 1.2 and 1.3 (``make RELEASE=1_3 power_targets``), at
SS, macros left out, with 1.2's bench and windows for both.

==============================================  ===========  ===========  =======
Target                                          Release 1.2  Release 1.3  Verdict
==============================================  ===========  ===========  =======
Workload standard-cell power, 20% lower         12.90 mW     9.37 mW      -27.4%
Standard-cell leakage, 25% lower                0.331 mW     0.098 mW     -70.5%
Idle standard-cell power, no higher             0.553 mW     0.249 mW     pass
Idle ratio, at most 15%                         4.29%        2.66%        pass
Mean insertion clk_core SS/FF, within 10 ps     281.2/164.0  288.4/169.9  pass
Mean insertion clk_mc SS/FF, within 10 ps       231.4/137.9  230.1/136.7  pass
Insertion at most 350 ps, skew at most 80 ps    289.3, 23.7  301.1, 35.6  pass
Port registers within 30 ps of the mean         -            15.4 ps      pass
Setup at SS in func mode, +50 ps                +130.6 ps    +56.1 ps     pass
Hold, both modes, 8 ps uncertainty              +7.3 ps      +7.7 ps      pass
SLVT at most 32% of cells                       3.1%         0.2%         pass
IR drop at most 2.5%                            1.96%        1.95%        pass
==============================================  ===========  ===========  =======

The workload power falls by 3.13 mW in the registers (7.43 to 4.30 mW), by
0.17 mW in the clock tree and by 0.22 mW in logic. The leaf gates remove
40.3% of the register clock edges of the workload (intake 22.3%, size
table 90.1%, window 40.3%, return 52.6%). The clock tree saves little,
because the 312 gates, sized x2 to x8 by the tree builder, and the 657 clock
cells (249 in 1.2) spend most of what the shorter branches save. Leakage
falls most in the registers (0.178 to 0.030 mW) and in SLVT logic (0.095
to 0.007 mW).

3 Clock trees
=============

The clock report passes in both modes at SS, TT and FF. Its figures for
func mode at SS are given in the following table, in ps.

==========  =====  ========  =====  ======  ====  ==========  ===========
Region      Sinks  Earliest  Mean   Latest  Skew  Leaf gates  Gap, means
==========  =====  ========  =====  ======  ====  ==========  ===========
intake      675    265.5     282.5  293.0   27.5  12          6.3
size_table  103    270.6     283.6  290.5   19.9  7           1.9
window      4,209  275.2     291.4  301.1   25.9  197         7.8
return      2,099  273.9     284.5  295.6   21.8  96          3.2
ungated     10     271.5     276.5  281.3   9.8   -           -
axi         390    222.2     230.1  231.6   9.5   0           -
==========  =====  ========  =====  ======  ====  ==========  ===========

The gap is the mean of the sinks without a leaf gate less that of the sinks
behind one; the ungated sinks of each region arrive a few ps later. The
worst clock-pin slew is 50.8 ps at SS, and the trunk ends in one gate per
region. Of the 312 leaf gates, 310 drive their banks directly and two drive
buffers that the tree builder added. No register on a port path is behind a
leaf gate. ``make RELEASE=1_3 clock_report_cases`` gave 11 of 11 cases as
expected, among them a copy with a window register on a return leaf gate
(``FAIL region``) and one with the port register ``u_return.ret_data[0]``
behind a leaf gate (``FAIL port register``).

4 Sign-off
==========

``signoff run signoff/ananke_rbs_1_3.toml --record`` gave::

  PASS  frozen       7 of 7 items passed, 150 s
  PASS  equiv        6 of 6 items passed, 169 s
  PASS  slack        36 of 36 items passed, 191 s
  PASS  clocks       13 of 13 items passed, 540 s
  PASS  power        4 of 4 items passed, 587 s
  PASS  ir           2 of 2 items passed, 664 s
  PASS  mutants      2 of 2 items passed, 668 s
  SIGNOFF PASS ananke_rbs_1_3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with setup +56.1 ps and hold +7.7 ps (shift FF), and its figures went into
``runs/signoff.csv``. The run before it, without a record, failed only on the
missing record. The surviving mutant is the one of release 1.0
(``u_issue.read_pointer[1]`` stuck at 0 in the empty test of the AR FIFO),
which gate_idle catches.

5 Other checks
==============

- ``make RELEASE=1_3 spare_mix``: 32 clusters, every one with the 14 cells
  of release 2.0's mix by cell and threshold.
- ``make RELEASE=1_3 gate_se_check``: 317 gates checked (312 leaf and 5
  regional, 32 spare gates left out), every SE on scan_en; copies with one
  leaf gate's SE tied low and inverted both fail.
- ``make RELEASE=1_3 views views_check``: 12 of 12, setup within 1.2 ps and
  hold within 2.3 ps of sign-off.
- ``make RELEASE=1_3 final_paths``: every class meets, the worst at +54.9
  ps (request and return ports); the credit path meets with +106.1 ps.

- ``make RELEASE=1_3 own_checks_cases``: every faulty input caught. With
  the regional gates of the 1.3 netlist forced open, the idle ratio reads
  95.2%, and against release 1.2 the idle power rises 1,544% with an idle
  ratio of 97.0%, so the power targets fail, while the workload and
  leakage cuts (27.4% and 70.5%) still pass, since the regions are open in
  the workload anyway. The spare mix fails on a copy with one spare on RVT,
  and the SE check on a copy with one leaf gate's SE tied low. The copy
  that opened every clock gate, leaf gates included, broke the function
  (the bench failed), so the copy now opens the regional gates only.

The other own checks (scan shift, four-state, SLVT, utilization, idle ratio
and gate_idle) were started in the project folder and stopped when the disk
filled; they ran in the clean build of run 035.

6 Equivalence
=============

``make RELEASE=1_3 equiv`` did not give a proof. The job reads synthesis's
hints with the leaf gates taken as enables, and ended inconclusive (exit 2)
on the placed netlist, and on the synthesized netlist alone in the modes
replace, reset (also with registers chosen after the reset), settled and
replace with hold races, each after 8 to 18 minutes, and with the
registers paired by name, where registers of the reference paired with no
name (9 minutes). The same job with the
gates taken as enables proves the synthesized netlist of release 1.2, whose
registers sit behind the regional gates alone, in 4 seconds, which points to the registers
behind two levels of gates as what it cannot relate. This is a listed
miss. Sign-off's own checks of the level pass: ``rtl`` (the RTL against the
synthesized netlist) and ``equiv`` (the synthesized netlist against the
layout).

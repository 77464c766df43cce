======================================================
011 Clock insertion, routing resources and test timing
======================================================

Run 010 missed the clk_core insertion limit by 1.2 ps and ended global
routing with 97 gcell edges over the reserved capacity. Its constraints
also bounded two Gray pointers by 1,111 ps, longer than the clk_mc period,
and held scan_en by case analysis in both modes, so its tree was timed in
neither. All four were changed together, and the layout was rebuilt from
the floorplan at commit 6d0d4a6. The same layout was then signed off with
``make signoff_record`` (renewed record, commit 8610bf9) and is the layout
of every figure below.

Clock path stage by stage
=========================

The latest clk_core sink of run 010 was
``u_window.age_row[31].age_column[35].row_older``, at 351.2 ps. Run 008
was rebuilt from its commit (62e2a55) and traced to the same sink, which
lies on the same tree in both runs. The trace of run 011 follows its own
latest sink, ``u_window.age_row[25].age_column[33].row_older``. The
stages of the three runs at SS in func mode, late and derated, are given in
ps in the following table, beside the allocation of the design plan,
section 6.2.

===================================  ==========  =======  =======  =======
Stage                                Allocation  Run 008  Run 010  Run 011
===================================  ==========  =======  =======  =======
Pin to the port buffer               none        12.3     13.2     10.1
Port buffer                          none        29.7     30.7     20.2
Root mux, A1 to Y                    45          34.6     34.8     42.9
Trunk to the gate                    30          32.6     32.5     0.4
Gate, CLK to GCLK                    40          26.5     26.4     37.0
Regional tree, GCLK to the sink      185 + 15    199.1    213.4    208.3
Total                                350         334.9    351.2    318.9
===================================  ==========  =======  =======  =======

Between runs 008 and 010 only the regional tree grew, by 14.2 ps, in steps
of 1.5 to 2 ps at each of its five levels. Placement and the tree were the
same, and the routed lengths of its nets differed by 3% at most, so the
trunk made no detour round the straps. Their capacitance rose instead, as
the following table shows for the nets of the path.

=======================  ===========  ==========  ==========  ==========
Net                      Routed (um)  008 (fF)    010 (fF)    Rise
=======================  ===========  ==========  ==========  ==========
clknet_0__08064_         54           10.6        13.8        30%
clknet_2_0_0__08064_     107 to 111   28.4        34.0        20%
clknet_3_1_0__08064_     58           14.8        17.4        17%
clknet_4_2__f__08064_    96           23.3        26.3        13%
clknet_leaf_25__08064_   81 to 83     14.4        17.5        22%
=======================  ===========  ==========  ==========  ==========

The grid of run 009 put M5 straps of 0.216 um every 2.7 um under the M6
and M7 clock wires and M7 straps every 5 um among them. Over all clock nets
above the leaves the capacitance is 0.217 fF/um in run 008 and 0.252 fF/um
in run 011. Leaving out every other M6 strap did not lower it: the same
flow with M6 straps every 2.7 um gave 0.250 fF/um. The tree of run 011 is
therefore still 8 ps over its share of the allocation, and the margin was
found at the root.

The root held 44 ps that the allocation does not foresee. The tree
builder puts its root buffer (BUFx24) on each clock port's net, where it
drives one root-mux input a few microns away, and it balanced the gates
behind a BUFx8 on the mux output, because the single-drive AO22 could not
drive them fast enough. The port buffer is now resized to BUFx6f after the
tree is built, and the root muxes are AO22x2 from placement on. The mux
then drives the gates directly, and the gate's clock pin moves from 111.4
to 73.6 ps.

Routing resources
=================

The overflow of run 010 lay at the mouth of the channel between size RAMs 2
and 3, along the east edge of size RAM 3, and at the feet of the FIFO RAMs
on the south edge, on the horizontal layers (M2 19, M4 37, M6 37 edges). The
first picture shows each overflowing edge as a cross over the placed units
(``doc/images/congestion_run010.png``); the second is run 011, with none
(``doc/images/congestion.png``), both from ``make congestion_image``.

.. image:: ../doc/images/congestion_run010.png

.. image:: ../doc/images/congestion.png

Buses that cross the macros turn at the ends of the pin channels and round
the inner ends of the macro rows, where the placer had packed logic. Over
the FIFO RAMs only M6 runs horizontally. The fix has three parts:

- every other M6 strap pair is left out (pitch 5.4 um), which returns 12% of
  the M6 tracks;
- the partial blockages of the pin channels hold 30% instead of 50%, run on
  12 um past each macro, and a 12 um strip at the inner end of each macro
  on the north and south edges holds 30% too;
- global placement is routability driven.

Each part was judged at global route on the same netlist. The trials are
listed in the following table with the edges over capacity after the first
global route and after repair. The rows above the chosen one were run with
the constraints of run 010, the rows below it with those of run 011.

================================================  ==========  ==========  =========
Trial                                             First       Repaired    Setup (ps)
================================================  ==========  ==========  =========
Run 010                                           95          71          76.1
Root sizing alone                                 193         174         44.1
and M6 every 5.4 um                               76          48          104.1
and channels at 30% with 8 um mouths              4           2           123.5
and channels at 30% with 12 um mouths             0           0           69.5
The same with the constraints of run 011          303         237         60.3
and 12 um strips at the inner ends                31          31          95.1
and routability-driven placement (chosen)         0           0           100.4
Chosen, strips of 11 um                           6           2           95.9
Chosen, strips of 13 um                           1           1           96.8
Chosen, channels at 33%                           22          19          78.2
================================================  ==========  ==========  =========

The last three rows show that zero overflow is not robust: a small change
of placement brings back a few edges in the window region or over the FIFO
RAMs. The route stage therefore stops when the repaired global route still
overflows, and the router writes no report when nothing does, so old
reports are removed first.

Trials that were not kept: double spacing for the clock rule on M6 and M7
took 4 ps off the insertion and raised the overflow to 259 edges.

Power grid
==========

With every other M6 strap pair gone, sign-off's static drop rose from
1.67% to 1.93% on VDD and 1.96% on VSS, at the FIFO RAMs as before. It
stays under 2.2% of the 2.5% limit.

Crossing bounds
===============

The AR read pointer, the read-data write pointer and the beat error flags
were bounded by 1,111 ps, one clk_core period. Every crossing between
clk_core and clk_mc now has 1,000 ps, the clk_mc period and the shorter of
the two, so that no capture can see two successive changes of a Gray
pointer. The reason is given in ``constraints/func.sdc`` and in the design
plan, section 9.3. Sign-off's crossings, constrained and exceptions checks
passed.

scan_en and scan_mode timing
============================

In shift mode scan_en is now a tester port on scan_clk with 40% of the
period on each side, like the scan inputs, and only scan_mode is held. The
functional paths through the scan muxes are timed at the capture edge too,
so the timed endpoints rose from 31,957 to 39,448. The functional inputs
reach scan_clk registers in this mode, and they are listed as static
crossings of shift mode, held still by the tester around each capture edge.
The resets got their own reset entries for the mode. ``make scan_controls``
reports the two trees at SS, as follows::

  port        loads  port_arr     worst      tree  latest load
  scan_en      5591    4338.8    5280.0     941.2  u_return.ret_slot\[0\]$_DFFE_PP_/SE
  scan_mode       8      16.9     213.7     196.8  _34914_/A
  scan_en worst setup slack 4895.0 ps
  scan_en worst hold slack 52.0 ps

scan_mode is held by case analysis in every mode, so the report frees it
and gives it a zero input delay. With the constraints of run 010, which
held scan_en, the report failed as it should: "no timed load or no port
arrival on the scan_en tree".

Results
=======

The following table compares the two layouts. Sign-off figures come from
the whole runs, the others from ``make clock_report`` and the router's log
(overflow after the first global route and after repair). The clock-pin
slew is the clock report's, over every pin of the tree; sign-off's clocks
check reads 36.0 ps at the register clock pins at TT.

======================================  ============  ============
Figure                                  Run 010       Run 011
======================================  ============  ============
Insertion clk_core, func SS (ps)        351.2         318.9
Insertion clk_core, shift SS (ps)       339.3         321.9
Insertion clk_mc, func SS (ps)          279.2         264.3
Skew clk_core / clk_mc, func SS (ps)    28.5 / 12.9   30.6 / 22.8
Worst clock-pin slew, TT (ps)           44.3          54.6
Global route overflow (edges)           95 / 71       0 / 0
Router markers                          0             0
Worst setup slack, sign-off (ns)        +0.0963       +0.1306
Worst hold slack, sign-off (ns)         +0.0136       +0.0073
IR drop VDD / VSS (%)                   1.67 / 1.67   1.93 / 1.96
Timed endpoints                         31,957        39,448
======================================  ============  ============

The insertion is 31 ps under the limit of 350 ps at SS with the 5% derate,
and 16 ps under the aim of 335 ps. The sign-off run with ``--record``
ended::

  PASS  crossings    12 of 12 items passed
  PASS  ir           2 of 2 items passed
  PASS  clocks       13 of 13 items passed
  SIGNOFF PASS ananke_rbs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Open points
===========

The regional tree of the window is 8 ps over its share, because the grid's
straps load the clock wires. The worst clock-pin slew at TT rose from 44.3
to 54.6 ps, on a leaf buffer's input, against the limit of 60 ps. The worst hold slack fell to 7.3 ps, on a
shift-mode capture path that is timed for the first time. Zero overflow
rests on this placement, as the trials show.

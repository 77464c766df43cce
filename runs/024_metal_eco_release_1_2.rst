===========================================
024 Release 1.2 as a metal-only ECO on 1.1
===========================================

Release 1.2 makes bit 10 of a CONFIG packet a keep bit: a CONFIG with the
bit set writes its slot register and leaves ``irq_error`` as it is, and one
with the bit clear clears the flag as before, a set on the same edge still
winning (Ananke-RBS interface specification, sections 4.3 and 6.3). The
change is two patches on top of those of release 1.1
(``eco/release_1_2/01_keep_bit_rtl.patch`` and ``02_keep_bit_bench.patch``)
and a metal-only ECO on the routed, filled layout of release 1.1. The
figures come from commit 7396d93 and later in the project folder, made with::

  make RELEASE=1_2 eco eco_gds        # flow/eco_metal.tcl, 53 s at four threads
  make RELEASE=1_2 signoff_record     # whole sign-off, adds the 1.2 rows to runs/signoff.csv
  make RELEASE=1_2 clock_report own_checks masks
  make patch_paths PATCH_PATHS_RUN=build/release_1_2/signoff/record

Two runs of the stage gave the same final DEF (SHA-256
7beb0c35f37623a406e2f1a81547d4a705ce7b6d8a682957ea8cdba2ed2bd835), the
second with the usage map added.

1 Bench
=======

The reference model follows the rule, and the axi_error run gains six
``irq_error`` parts, which ``make RELEASE=1_2 irq_cases`` also runs alone
with the probe wrapper: 12 of 12 parts pass. random_mix sends random CONFIGs
with both values of bit 10 among 0 to 3% error beats, and fails unless it
sent both. The parts are given in the following table.

===============  =======================================================  ===========
Part             Case                                                     RTL of 1.1
===============  =======================================================  ===========
keep_set         CONFIG with keep leaves a set flag set                   fails
keep_clear       CONFIG with keep leaves a clear flag clear               passes
keep_off_clears  CONFIG without keep clears the flag                      passes
keep_beat        CONFIG with keep at the edge of an error beat: set       passes
keep_off_beat    CONFIG without keep at the edge of an error beat: set    passes
keep_reset       clk_core reset clears the flag among keep CONFIGs        fails
===============  =======================================================  ===========

``make RELEASE=1_2 keep_cases_release_1_1`` runs the two parts that expect
the flag held on the RTL of release 1.1, and both fail as required
(tests/cases/keep_cases_release_1_1.txt)::

  keep_set          fails as expected: BENCH FAIL at 98.324 ns: keep_set: a CONFIG with the keep bit cleared irq_error at its decode edge
  keep_reset        fails as expected: BENCH FAIL at 98.324 ns: irq_error went to 0 with no CONFIG to cause it

The sign-off bench passed 17 of 17 items, coverage 100% of lines and
branches, and mutants 29 of 30 (20 of 20 in control), the survivor being
that of run 012. ``make gate_idle`` passed 12 of 12 runs. A copy of the RTL
that put the keep bit ahead of the set failed keep_beat alone, which is
design review row R18.

2 Patch
=======

The stage synthesizes the 1.2 sources and traces the fan-in cone of
``u_intake.irq_error`` in the new netlist (10 cells on 10 inputs). It
traces the same register's cone in the database of release 1.1 (11 cells,
the port buffer of ``ret_ready`` included) and evaluates both cones over
every combination of their inputs, 1,024 in all, from the cells' Liberty
functions. The new cone has one input that the old one lacks, the QN of
``u_intake.head[10]``. The stage then tries a two-input gate (AND, AND with
an inverted input, OR, OR with an inverted input) between that input and
each input pin of the cells that feed only this cone, and takes the first
gate, cheapest kind first, after which the old cone gives the new function
at every combination::

  Cone of u_intake.irq_error: 11 cells in the start database, 10 inputs, new: {u_intake.head\[10\]/QN}
  Patch: and of eco_cell_6/A with u_intake.head\[10\]/QN
  Spare cluster spare_intake_0, 3.3 um from the cone
    spare_intake_0_ao0 (AO22x1_ASAP7_75t_L): A1 net A2 input -> eco_1_2_net_0
  Patched cone of u_intake.irq_error: equal to the new netlist's over all 1024 input combinations

``eco_cell_6`` is the inverter of ``head[45]``'s QN that fed the CONFIG
decode. Its input now takes the AND of the QNs of ``head[45]`` and
``head[10]``, so the term that keeps the flag is also true when bit 10 is
set. The AND is the AO22 of the intake cluster nearest to the patched pin
and the drivers of its two inputs, found by a query of the free spares
(those whose output is open). Its A1 and A2 left the tie net, and B1 and B2
stay tied low. ``make eco_metal_cases`` shows the stage refusing three bad
cones: that of release 1.0 (no input that the start cone lacks), that of
release 1.1 (no change) and release 1.2's with ret_valid replaced by the
keep bit (no single gate serves).

3 Route and frozen check
========================

Only the four nets whose pins changed lost their wires: the QN nets of
``head[45]`` and ``head[10]``, the tie net of the cluster and the new
net. Every other net was held as a special net while the router worked, no
cell was placed, and the fill stayed. The detailed route ended with no
violation after one repair pass (tools/logs/run024_metal_eco.txt), and the
stage checks that every cell keeps its master, place, orientation and
status. The frozen check against the final DEF of release 1.1 gave the
items and figures of the following table.

=======================================  ======
Item or figure                           Result
=======================================  ======
ports, pins, pin_order, outline          0 changes
clock_tree                               0 changes
base_layers (cells and fill in place)    0 changes
layers M7, M8, M9, V6, V7, V8            0 changes
cells added, removed, resized, moved     0, 0, 0, 0
nets rerouted                            4
=======================================  ======

The command's frozen check keeps the wires, vias and fill of the layers
that its ``layers`` key names, and failed each of M1 to M6 and V1 to V5 in
a first run that named the layers the patch may use. The configuration
therefore names the layers that it may not use. The four goals of the
configuration (cells added, removed, resized and moved all 0) passed.

4 Equivalence and masks
=======================

Sign-off's equiv check proved the ECO netlist equal to the synthesized 1.2
sources (6 of 6 items) and its rtl check equal to the 1.2 RTL (6 of 6).
``make RELEASE=1_2 equiv_eco`` proved the ECO netlist equal to the 1.2
sources with the project's own equivalence checker in 13 s.

``make masks`` compares the GDS of releases 1.1 and 1.2 layer by layer.
The layers that differ, and so the masks to be made again, are given in
the following table. No base layer differs.

=====  =======  ========  ========  ========
Layer  GDS      Polygons  Area um2  Labels
=====  =======  ========  ========  ========
M2     20/0           21     0.229       0
V1     21/0           11     0.004       0
V2     25/0           33     0.011       0
M3     30/0           30     0.177       0
V3     35/0           29     0.013       0
M4     40/0           17     0.844       0
V4     45/0           13     0.007       0
M5     50/0            8     0.563       0
V5     55/0            6     0.005       0
M6     60/0            3     0.195       0
=====  =======  ========  ========  ========

The comparison took 221 s and ended ``PASS: 10 layers differ, all of them
metal or via layers``. M1 is among the layers that the patch may change,
but its new shapes fall on the cells' own M1 pins, so the M1 mask is
unchanged.

The same comparison of releases 1.0 and 1.1 failed, as a functional ECO
must, on twelve layers outside the metal and via layers, among them
Active, GCut, LISD and the implant layers (tests/cases/masks_cases.txt).

5 Spare cells
=============

One spare cell of 451 was used. The spare cells left in each region are
given in the following table (tie cells not counted).

==========  ====  ====  =====  ====  ====  =====  =====
Region      INV   BUF   NAND2  NOR2  AO22  SDFH   Cells
==========  ====  ====  =====  ====  ====  =====  =====
intake      6     6     6      6     2     3      29
size_table  6     6     6      6     3     3      30
window      42    42    42     42    21    21     210
return      22    22    22     22    11    11     110
axi         6     6     6      6     3     3      30
total       82    82    82     82    40    41     409
==========  ====  ====  =====  ====  ====  =====  =====

The mix cannot serve the following kinds of change with metal alone, and
the next base-layer release should weigh them:

- a new register or a register on another clock, since a spare flop must
  join a clock tree leaf, which changes the tree's sinks, and stays outside
  the scan chains unless the fix stitches it in
- a new clock gate or a second gate on a region, since no cluster holds an
  ICG (an existing gate's enable can be changed in front of its ENA pin)
- a long net or a net of many loads, since the strongest spares are BUFx2
  and INVx2, two of each a cluster
- a hold fix of more than a few picoseconds, since no cluster holds a
  delay cell
- logic of more than a few gates per bit, such as a comparison of a
  multi-bit field or a wide multiplexer, which exceeds a cluster, the
  intake and axi regions having three clusters each

6 Timing of the patch
=====================

The paths through the patch cell were timed by ``make patch_paths`` with
sign-off's extracted parasitics of each corner and the block's constraints,
one corner and mode a session. Their slacks are given in the following
table.

=====  ======  ======================  ==========  ======================  =========
Mode   Corner  Setup, launched by      Slack (ps)  Hold, launched by       Slack (ps)
=====  ======  ======================  ==========  ======================  =========
func   SS      ``head[45]``            739.5       ``head[10]``            179.1
func   FF      ``head[45]``            903.1       ``head[10]``            88.5
shift  SS      ``head[45]``            9,628.5     ``head[10]``            180.5
shift  FF      ``head[45]``            9,792.1     ``head[10]``            89.3
=====  ======  ======================  ==========  ======================  =========

Every path ends at ``u_intake.irq_error``. The setup path of func mode at
SS and the hold path at FF read, in part::

  Startpoint: u_intake.head[45]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk_core)
    ...
     4.7  275.8 ^ u_intake.head[45]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   104.0  379.8 ^ u_intake.head[45]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    47.9  427.7 ^ spare_intake_0_ao0/Y (AO22x1_ASAP7_75t_L)
    18.8  446.5 v eco_cell_6/Y (INVx1_ASAP7_75t_R)
    54.7  501.2 v eco_cell_5/Y (OR3x1_ASAP7_75t_R)
    68.4  569.5 v eco_cell_0/Y (AO32x1_ASAP7_75t_R)
     0.8  570.4 v u_intake.irq_error$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
          570.4   data arrival time
    ...
          739.5   slack (MET)

  Startpoint: u_intake.head[10]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk_core)
    ...
     2.3  138.4 ^ u_intake.head[10]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    39.2  177.6 v u_intake.head[10]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    19.4  197.0 v spare_intake_0_ao0/Y (AO22x1_ASAP7_75t_L)
     7.0  204.0 ^ eco_cell_6/Y (INVx1_ASAP7_75t_R)
    13.8  217.7 ^ eco_cell_5/Y (OR3x1_ASAP7_75t_R)
    23.1  240.8 ^ eco_cell_0/Y (AO32x1_ASAP7_75t_R)
     0.7  241.5 ^ u_intake.irq_error$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
          241.5   data arrival time
    ...
           88.5   slack (MET)

The worst paths of each mode, from sign-off's own reports of this run
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``), are given in the
following table.

=====  ======  ======  ==============================================  ==========
Mode   Check   Corner  Worst path                                      Slack (ps)
=====  ======  ======  ==============================================  ==========
func   setup   SS      ``selected[6]`` to ``entry[13].row_hit``        130.6
func   setup   FF      ``axi_arready`` to ``discard_count[5]``         329.9
func   hold    SS      ``write_pointer[3]`` to ``irq_error`` (SI)      27.0
func   hold    FF      ``irq_error`` to ``head[45]`` (SI)              9.9
shift  setup   SS      ``scan_en`` to ``skid_data[1][116]``            4,924.5
shift  setup   FF      ``scan_en`` to ``skid_data[1][54]``             5,428.2
shift  hold    SS      ``scan_in[6]`` to ``entry[19].passed[2]``       24.5
shift  hold    FF      ``scan_in[6]`` to ``entry[19].passed[2]``       7.3
=====  ======  ======  ==============================================  ==========

The worst func hold paths are the scan paths into and out of
``irq_error``, as in release 1.1 (9.82 ps at FF then, 9.89 ps now). The
patch is on no worst path.

7 Before and after
==================

The sign-off figures of release 1.1 (run 023) and release 1.2 are given in
the following table.

=============================  ===========  ===========
Figure                         Release 1.1  Release 1.2
=============================  ===========  ===========
Setup slack, func, SS, ps            130.6        130.6
Setup slack, func, TT, ps            265.2        265.2
Setup slack, func, FF, ps            329.9        329.9
Setup slack, shift, SS, ps         4,924.5      4,924.5
Setup slack, shift, TT, ps         5,254.0      5,252.8
Setup slack, shift, FF, ps         5,428.2      5,428.2
Hold slack, func, SS, ps              27.3         27.0
Hold slack, func, TT, ps              20.8         20.5
Hold slack, func, FF, ps              9.82         9.89
Hold slack, shift, SS, ps             24.5         24.5
Hold slack, shift, TT, ps             16.5         15.3
Hold slack, shift, FF, ps             7.28         7.28
Static IR drop, worst rail, %         1.96         1.96
Placed standard cells               41,773       41,773
Synthesized cells                   32,897       32,741
Registers                            7,486        7,486
Core utilization, %                   58.1         58.1
Wire length, um                    365,918      365,945
Vias                               476,481      476,515
Power on the workload, mW             67.9         67.9
Leakage power, mW                     1.49         1.49
Clock power, mW                       2.96         2.96
DRC violations                           0            0
Router violations                        0            0
=============================  ===========  ===========

The project's own figures are given in the following table. The clock
report's figures are at SS with the 5% late derate, and the slew at TT.

=======================================  ===========  ===========  ==========
Figure                                   Release 1.1  Release 1.2  Limit
=======================================  ===========  ===========  ==========
clk_core insertion, func / shift, ps     289.3/293.1  289.3/293.1  350
clk_mc insertion, ps                     234.7        234.7        350
clk_core skew, all sinks, ps             23.7         23.7         80
clk_core skew, ungated branch, ps        9.0          9.1          80
intake skew, ps                          7.4          7.4          80
return skew, ps                          12.4         12.4         80
size_table skew, ps                      11.9         11.9         80
window skew, ps                          13.5         13.5         80
clk_mc skew, ps                          5.4          5.4          80
clock-pin slew, TT, ps                   43.0         43.0         60
idle ratio, SS                           4.32%        4.32%        15%
SLVT share                               3.1%         3.1%         32%
IR drop, VDD and VSS, %                  1.93, 1.96   1.93, 1.96   2.5
global-route overflow                    none         none         none
scan chains shifted                      8 of 8       8 of 8       8
=======================================  ===========  ===========  ==========

The ungated branch of clk_core gained 0.2 ps at its latest sink, the
``irq_error`` register, whose D net is the only clock-adjacent change.
The usage map of the stage's global route (doc/images/congestion.png) gave
the figures of the following table. Usage counts the tracks taken by
routes, obstructions, the power grid and the layer adjustment, against the
tracks through each gcell.

==============  ======  =======  ========  ========  ====
Direction       Gcells  Highest  Over 80%  Over 90%  Full
==============  ======  =======  ========  ========  ====
horizontal      55,814  100.0%   6,558     580       14
vertical        56,610  92.9%    5,418     403       0
==============  ======  =======  ========  ========  ====

The 14 full gcells lie on power-strap rows beside the size RAM
``u_size_table.g_ram[0]``, where M2 and M6 are blocked and M4 alone is
free. The fullest vertical gcell, in the window's logic east of the
macros, uses 92.9% of its tracks, and 580 horizontal gcells use more than
90%, so the zero overflow rests on a margin of a track or two in the most
crowded gcells.

8 Not run
=========

The views of release 1.2 and their read-back are in run 025 with the clean
clone's sign-off. No timing repair ran in the stage.

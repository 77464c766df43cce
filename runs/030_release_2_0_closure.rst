==============================================
030 Release 2.0 routed and signed off at 1 GHz
==============================================

This run takes the level ``ananke_rbs_2_0`` from the placed trial of run
028 through clock trees, repair, global and detailed routing, fill and GDS
at clk_core 1.000 ns and clk_mc 0.900 ns, on the floorplan of the base, and
signs it off. No RTL was changed: the layout met the grade after routing,
so the RTL patch that run 028 held in reserve (the credit test registered
from the next-state counts) was not taken. The figures come from the
project folder at commits 01202d0 to 8a1769a, made with::

  make RELEASE=2_0                    # sources, synthesis, layout stages to GDS
  make RELEASE=2_0 final_paths        # path classes on the routed layout
  make RELEASE=2_0 clock_report       # clock report per region, both modes, SS/TT/FF
  make RELEASE=2_0 signoff_record     # sign-off with --record (runs/signoff.csv)
  make RELEASE=2_0 signoff_level      # whole sign-off, clock report, own checks
  make RELEASE=2_0 views views_check  # hand-off views of 2.0 and their read-back
  make RELEASE=2_0 layout_image regions_image congestion_image

Every stage saves its database (``build/ananke_rbs/release_2_0``). The
stages from placement to GDS took 2 min 15 s at the flow's eight threads.

1 First pass, without spare cells
=================================

The stages of the base, run on the placed trial of run 028 without any
change, routed the level with no detailed-routing violation, and the flow's
timing of the extracted layout gave +41.5 ps of setup and +12.7 ps of hold.
A whole sign-off run of that layout (``--out build/release_2_0/signoff/
probe1``) passed every check but ``record``, which had no row for the
level yet (setup +45.1 ps, hold +10.5 ps). That layout had no spare cells,
so it was not kept.

2 Spare mix of the grade
========================

The base takes its spare cells in the ECO of release 1.1, on the routed
layout. Release 2.0 is laid out from synthesis, so the placement stage now
adds the clusters after global placement and scan stitching, from the same
script (``flow/eco_spares.tcl``), and the legalizer finds their sites with
the rest. Each cluster holds the logic mix of release 1.1 and the three
cells that the plan adds for the grade (Ananke-RBS design plan, section
12): a clock gate, a strong buffer and a delay cell. The cluster count
still follows the logic mix (about 1% of the placed cells), and each region
gets at least three clusters.

==============  ===================  ===========
Cell            Kit cell             In cluster
==============  ===================  ===========
inv0, inv1      INVx2_ASAP7_75t_L    2
buf0, buf1      BUFx2_ASAP7_75t_L    2
nand0, nand1    NAND2x1_ASAP7_75t_L  2
nor0, nor1      NOR2x1_ASAP7_75t_L   2
ao0             AO22x1_ASAP7_75t_L   1
flop0           SDFHx1_ASAP7_75t_L   1
icg0            ICGx1_ASAP7_75t_L    1
drive0          BUFx12f_ASAP7_75t_L  1
delay0          HB2xp67_ASAP7_75t_R  1
tie             TIELOx1_ASAP7_75t_L  1
==============  ===================  ===========

The clusters by region, from the placement log and the final DEF:

==========  ========  =====
Region      Clusters  Cells
==========  ========  =====
intake      3         42
size_table  3         42
window      18        252
return      9         126
axi         3         42
total       36        504
==========  ========  =====

Every input of a cluster, the clock gate's and the flop's clock included,
is tied to the cluster's own TIELOx1, and every output is open, as in
release 1.1. The tie nets are kept out of repair. The spare flops stay out
of the chains (the scan shift check names them as outside) and off the
clock trees. The delay cell is the kit's RVT flavour, as are the delay
cells that hold repair uses.

With the spares, the first global route after the clock trees overflowed
on two gcell edges by one track each, in the return region (x 106.0 um,
y 14.3 um, and x 77.0 um, y 16.0 um). The route after repair ended with no
overflow. The stage's check then failed all the same: the router wrote the
first route's two markers again into the report of the route after repair
and said so (a warning that the route stored no markers of its own). The
routing stage now drops the first route's markers once it has told them,
so the report after repair holds only its own; the check stays an error on
any overflow of the route that detailed routing follows. The base, 1.1 and
1.2 rebuilt to the same final DEFs after these changes (f4d6f2c8,
d1467653, 7beb0c35).

3 Stages
========

The figures of the flow at each stage, at SS with the derates, func mode
for setup and both modes and corners for hold from the clock trees on:

=====================================  =========  =========  ============================
Stage                                  Setup      Hold       Notes
=====================================  =========  =========  ============================
placement, ideal clocks                -9.5 ps    -          TNS -30.0 ps, 504 spares
clock trees, before repair             -2.6 ps    -42.3 ps   TNS -5.9 ps
clock trees, after repair              +22.4 ps   +20.0 ps   4,762 hold buffers
first global route                     -6.2 ps    +7.6 ps    2 edges over by one track
after repair on global routes          +21.3 ps   +20.0 ps   no overflow, 189 hold buffers
detailed route                         -          -          0 violations after 6 rounds
final, extracted                       +31.4 ps   +10.9 ps   fill, flow's extraction
=====================================  =========  =========  ============================

Repair after the trees resized 15,283 cells (9,911 of them to another Vt),
removed 489 buffers and added 307. The wires of detailed routing on M2 to
M7 total 354,952 um; M8 and M9 carry no signal wire.

4 Paths by class
================

``make RELEASE=2_0 final_paths`` times the routed layout with its clock
trees and its extracted wires at SS in func mode, with the constraints'
derates and uncertainty, and sorts the worst path to each endpoint into the
classes of run 028:

=====================================  =========  =======  ===========  ===========
Class                                  Endpoints  Failing  Trial (028)  Routed
=====================================  =========  =======  ===========  ===========
issue stage into row_hit               96         0        -9.5 ps      +72.9 ps
issue stage into bursts and open rows  1,344      0        +9.2 ps      +127.4 ps
compare and reduce                     767        0        +89.8 ps     +57.6 ps
insert fanout                          5,674      0        +89.8 ps     +80.1 ps
SRAM read data                         1,071      0        +209.5 ps    +338.0 ps
gate enables                           5          0        +591.9 ps    +485.9 ps
request and return ports               1,280      0        +158.2 ps    +78.3 ps
AXI ports                              335        0        +125.8 ps    +51.8 ps
clk_mc internal                        774        0        +234.2 ps    +209.0 ps
crossings (900 ps bound)               42         0        +340.4 ps    +373.2 ps
resets and scan ports                  20         0        +455.0 ps    +447.9 ps
other clk_core paths                   5,677      0        +26.4 ps     +31.4 ps
=====================================  =========  =======  ===========  ===========

The worst path of each class on the routed layout:

=====================================  ==================================================================
Class                                  Worst path
=====================================  ==================================================================
issue stage into row_hit               ``u_window.selected[8]`` -> ``u_window.entry[28].row_hit``
issue stage into bursts and open rows  ``u_window.selected[8]`` -> ``u_window.open_row[1][7]``
compare and reduce                     ``u_window.entry[23].valid`` -> ``u_window.selected[0]``
insert fanout                          ``u_window.entry[14].valid`` -> ``u_window.entry[35].valid``
SRAM read data                         size RAM 3 ``rd_out[63]`` -> ``u_size_table.st_size[7]``
gate enables                           ``u_clocking.axi_enable`` -> ``u_clocking.u_axi_gate`` ENA
request and return ports               ``ret_ready`` -> ``u_return.ret_data[87]``
AXI ports                              ``axi_arready`` -> ``u_axi.discard_count[5]``
clk_mc internal                        ``u_axi.discard_count[0]`` -> ``u_axi.r_err[17]``
crossings (900 ps bound)               ``u_axi.r_err[53]`` -> ``u_return.pending_error``
resets and scan ports                  ``u_window.entry[33].passed[1]`` -> ``scan_out[6]``
other clk_core paths                   ``u_queue.g_stream[0].read_pointer[2]`` -> queue RAM ``raddr_in[1]``
=====================================  ==================================================================

No class fails. The trial's ideal clocks and the routed layout's built
trees are not the same measure, so the columns differ also where nothing
was repaired: the port classes lose the clock arrival at their registers,
and the SRAM class gains the macros' early clocks. The worst path of the
layout is in the queue (``read_pointer`` into the queue RAM's read address,
+31.4 ps), and that of the window's issue stage runs from ``selected`` into
an entry's ``row_hit`` (+72.9 ps), as the plan expected.

The credit path that led the trial, from ``u_issue.issue_count`` through
the subtraction into ``iss_room`` and the broadcast of ``issue_fire``, now
meets with 136.5 ps (worst path from ``u_issue.issue_count*/CLK``, ending
at ``u_window.selected[0]``). Repair moved the subtraction to faster cells
and buffered the broadcast::

  Fanout    Cap   Slew  Delay   Time   Description
                39.4    3.2  278.4 ^ u_issue.issue_count[0]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_L)
       2    6.1   53.5   94.0  372.4 v u_issue.issue_count[0]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_L)
       6    3.2   57.8   45.9  418.3 ^ _35751_/Y (INVx1_ASAP7_75t_R)
       2    1.7   18.5   37.0  455.2 ^ _35755_/Y (OA21x2_ASAP7_75t_L)
       1    1.1   23.4   37.4  492.6 ^ _35756_/Y (AO332x1_ASAP7_75t_SL)
       1    0.9   13.5   22.0  514.6 ^ _35760_/Y (AO22x2_ASAP7_75t_SL)
       1    1.6   17.3   22.6  537.2 ^ _35764_/Y (AO22x2_ASAP7_75t_SL)
       2    2.4   37.3   24.4  561.6 ^ _35765_/Y (XNOR2x1_ASAP7_75t_SL)
       3   12.1   54.8   23.1  584.6 v _35766_/Y (NAND2x2_ASAP7_75t_SL)
       9   25.0   48.6   52.8  637.4 v _35767_/Y (OR2x6_ASAP7_75t_SL)
      43   39.1   47.8   65.7  703.1 v rebuffer2939/Y (BUFx12f_ASAP7_75t_R)
       ...  NAND2, INV, OA33, two buffers and an AO32 into the entry logic
                73.9    3.1 1066.1 v u_window.selected[0]$_DFFE_PP_/D (SDFHx4_ASAP7_75t_L)
                             136.5   slack (MET)

Of the eight cells of the subtraction, all RVT in the trial, six are now
SLVT and one LVT, with the first inverter left RVT. The launching flop is
LVT, as every register is from the clock-tree stage on, and repair sized it
from SDFHx1 to SDFHx2. The first buffer of the broadcast went from BUFx6f
with a fanout of 34 to BUFx12f with a fanout of 43. The first remedy of the plan
(Vt swaps on the subtraction and a sized broadcast tree) was enough, so no
RTL patch was made.

5 Clock trees
=============

The clock report (``make RELEASE=2_0 clock_report``) reads the final DEF
and SPEF with the level's constraints, in both modes at SS, TT and FF. All
six reports pass. The SS figures, late and derated, in ps:

=========  ======  ===========  =====  ========  ======  ====  =====
Clock      Domain  Region       Sinks  Earliest  Latest  Skew  Slew
=========  ======  ===========  =====  ========  ======  ====  =====
clk_core   core    intake       675    269.0     280.9   11.8  47.7
clk_core   core    return       2,099  273.8     283.7   9.9   52.8
clk_core   core    size_table   103    271.9     282.5   10.5  37.4
clk_core   core    window       4,209  275.3     285.0   9.7   48.2
clk_core   core    ungated      10     264.0     275.9   11.9  47.7
clk_core   core    all          7,096  264.0     285.0   21.0  52.8
clk_mc     mc      axi          390    231.3     237.2   5.9   41.0
clk_mc     mc      ungated      14     227.8     231.9   4.1   32.1
clk_mc     mc      all          404    227.8     237.2   9.5   41.0
scan_clk   core    all          7,096  268.6     289.6   21.0  52.8
scan_clk   mc      all          404    232.3     241.7   9.5   41.0
=========  ======  ===========  =====  ========  ======  ====  =====

Insertion is within 350 ps and skew within 80 ps in every region and
domain. The clk_core trunk ends in one gate per region (intake, size
table, window, return), as in the base; the root mux takes 42.2 ps and the
gates 28.1 to 36.5 ps at SS. The worst clock-pin slew is 49.9 ps at TT
against 60 ps. At FF the core domain arrives from 151.0 to 173.9 ps and
the mc domain from 135.5 to 145.0 ps (func).

6 Sign-off
==========

``signoff run signoff/ananke_rbs_2_0.toml --record`` gave SIGNOFF PASS with
29 checks and wrote the level's row into runs/signoff.csv (commit 567832f).
The whole run that followed (``make RELEASE=2_0 signoff_level``, commit
8a1769a) gave::

  PASS  lock         3 of 3 items passed
  PASS  frozen       7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       13 of 13 items passed
  PASS  power        4 of 4 items passed
  PASS  routing      5 of 5 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  bench        17 of 17 items passed
  PASS  goals        3 of 3 items passed
  PASS  record       23 of 23 items passed
  SIGNOFF PASS ananke_rbs_2_0: 30 passed; not applicable: antenna, rebuilt, levels, faults

and the clock report and every own check passed after it. The antenna check
is not applicable because the kit has no antenna rules, as for the other
levels. The figures of that run:

===================================  ================  ==============
Figure                               2.0               1.2 (run 024)
===================================  ================  ==============
Setup slack, worst (func SS)         +32.6 ps          +130.6 ps
Hold slack, worst (shift FF)         +12.6 ps          +7.3 ps
Hold slack, func SS / func FF        +44.3 / +12.8 ps  -
Power, whole workload (SS)           75.8 mW           67.9 mW
of it macros / leakage               62.4 / 1.44 mW    -
Static IR drop, VDD / VSS            2.16 / 2.20%      1.93 / 1.96%
Synthesized cells                    32,514            32,741
Placed standard cells                41,712            41,773
Cell area                            5,916.2 um2       5,907.6 um2
Wire length                          354,888 um        365,945 um
Workload (beats per kcycle)          1,000             1,000
Router and DRC violations            0 and 0           0 and 0
===================================  ================  ==============

The IR drop is taken with the grade's macro power in the locked limits
(3.4 mW for each 256x64 macro and 2.3 mW for each two-clock macro), and
passes the limit of 2.5%. Its worst points are at the FIFO RAMs 2 (VDD,
13.6 mV) and 1 (VSS, 13.8 mV).

7 Port budgets (R20) and frozen layout (R22)
============================================

With the built trees, the worst port paths inside the block, from
``final_paths``:

==========================  =========  ========  =========  ========
Interface and direction     Inside     Budget    Slack      Distance
==========================  =========  ========  =========  ========
request and return, input   405.4 ps   490 ps    +78.3 ps   24.3 um
request and return, output  233.1 ps   490 ps    +212.8 ps  62.1 um
AXI, input                  361.1 ps   400 ps    +51.8 ps   7.2 um
AXI, output                 126.3 ps   400 ps    +268.9 ps  2.9 um
==========================  =========  ========  =========  ========

Every interface stays inside its budget, and sign-off's port budgets pass
within the slack check (36 of 36). The request and return input is
``ret_ready`` into ``u_return.ret_data[87]``, the AXI input ``axi_arready``
into ``u_axi.discard_count[5]``. R20 is closed by this run.

The frozen check of the level compares the final DEF with that of release
1.2 and keeps ports, pins, pin order and outline and the M8, M9 and V8
wires and vias: 7 of 7 items pass. R22 is closed by this run.

8 Own checks
============

The own checks of the level ran on the routed netlist and layout at the
grade's periods:

===========================  ==========================  =========
Check                        Figure                      Limit
===========================  ==========================  =========
scan shift, every chain      8 of 8 chains               8
control outputs after reset  0 unknown                   0
SLVT share of cells          1.3%                        32%
utilization, plan basis      55.20% (55.56% with the     54 +- 1.5
                             504 spare cells)
idle ratio, standard cells   3.62% (0.518 / 14.287 mW)   15%
gate_idle                    12 of 12 runs               every run
latency probe                worst first tile 9 cycles   10 cycles
===========================  ==========================  =========

Utilization is taken on the placed design, as the plan defines it, without
the spare cells, which stand beside the planned netlist; the script prints
both figures. The idle ratio is standard-cell power at idle over that of
the workload, from the routed netlist and SPEF at SS (macros 1.16 mW idle
and 40.5 mW in the workload window, not in the ratio).

9 Views and pictures
====================

``make RELEASE=2_0 views`` writes the views of the 2.0 layout into
``build/ananke_rbs/release_2_0/views``, each timing model in a session of
its own, and ``make RELEASE=2_0 views_check`` reads them back: 12 of 12
items pass. The netlist timed with the views' SPEF and SDC gives setup
+31.42 ps against sign-off's +32.60 ps and hold +13.39 ps against
+12.63 ps, within 20 ps. The models' clock to output spans 177.8 to
378.9 ps at FF and 309.3 to 659.2 ps at SS in shift mode.

The pictures of the routed layout are ``doc/images/release_2_0_layout.png``
(registers by region, macros, gates, the 36 spare clusters),
``release_2_0_regions.png`` and ``release_2_0_congestion.png``, the usage
map of the route after repair: no gcell over capacity; 952 horizontal
gcells (M2, M4, M6) and 2 vertical ones (M3, M5, M7) full, mostly over the
FIFO RAMs and along the north edge as in the trial.

10 What is left
===============

- Two gcell edges of the first global route after the trees were one
  track over capacity with the spares in place; the route after repair
  cleared them. The margin is as thin as the base's.
- The sign-off bench still holds the latency only at the AR port; the
  first-tile bound of 10 core cycles is held by the latency probe, an own
  check (9 cycles here).
- The mutant figure stays 29 of 30, with the survivor caught by gate_idle,
  and the macro power is counted twice in the IR drop, as in the 1.x
  levels.

================================================
028 Release 2.0 placed trial at the 1 GHz clocks
================================================

Release 2.0 is the 1 GHz grade of release 1.2: clk_core at 1.000 ns and
clk_mc at 0.900 ns, with the function of 1.2 and a new layout on the same
die, pins and upper grid (Ananke-RBS design plan, section 12). This run
builds the level from synthesis through placement and reads where it stands
before any repair of the grade. No RTL was changed. The figures come from
commit cf2b209 in the project folder, those of the own checks (section 6)
from the rules of commit 1095026 and the frozen check (section 7) from
commit c8f72a2, made with::

  make RELEASE=2_0            # sources, synthesis, floorplan, grid, scan, placement
  make RELEASE=2_0 trial      # floorplan_compare, trial_paths, trial_route, trial_image,
                              # slvt_share, utilization, early, trial_frozen
  make LAYOUT_DIR=build/ananke_rbs TRIAL_DIR=build/ananke_rbs/trial_base trial_paths trial_route
  make RELEASE=2_0 own_checks

The last line runs the same path and route scripts on the placed layout of
the base at the 1.x clocks, for comparison. The sources of the level are
those of release 1.2 with the two patches of eco/release_2_0, the bench
patch and the constraints patch. The constraints patch sets the clocks to
1000 ps and 900 ps and moves every bound that stands for a period (the
scan ports and crossings to 900 ps, each reset to the period of the clock
that synchronizes it). Uncertainty, derates and the port delays stay as
they are. The whole build through placement took 36 s at four threads.

1 Floorplan
===========

The floorplan stage takes the base's core through ``CORE_AREA``, so the
outline no longer follows the netlist. ``make RELEASE=2_0 floorplan_compare``
holds the floorplan and grid DEFs of the level to those of the base::

  PASS  die area         1 statements
  PASS  rows             1040 statements
  PASS  tracks           32 statements
  PASS  regions          7 statements
  PASS  pins             695 statements
  PASS  blockages        19 statements
  PASS  macros and taps  2823 statements
  PASS  supply nets      4 statements
  8 of 8 items as in the base

``make floorplan_compare_cases`` shows a copy of the base with one macro
moved by a site and one pin by a track failing on both items. The region
sizes come out as in the base because the intake width and the axi height
are set by the macros and their channels, not by the cells. The region
cell areas of the grade are within 1% of the base's (window 3,227.5 against
3,222.8 um2).

2 Synthesis and placement
=========================

Synthesis at the grade's clocks gave slightly fewer cells than at the 1.x
clocks, with the same registers. The following table gives the figures of
the trial beside those of the same stages at the 1.x clocks (synthesis of
the 1.2 sources, placement of the base).

=========================================  =================  =================
Figure                                     1.x clocks         2.0 trial
=========================================  =================  =================
Synthesized cells (registers)              32,750 (7,486)     32,523 (7,486)
Synthesized area, macros included          8,658.3 um2        8,650.2 um2
Placed standard cells, 2,814 taps among    35,641             35,472
Utilization (placed, plan's basis)         55.32%             55.20%
SLVT share of placed cells                 4.1%               5.8%
Worst setup slack, SS func, ideal clocks   +105.4 ps          -9.5 ps
Failing endpoints, TNS                     0, 0               4, -30.2 ps
Global route overflow                      0                  0
Wire length of that global route           453,112 um         446,027 um
=========================================  =================  =================

The SLVT share rose from 4.1% to 5.8% (2,040 cells), all from the timing
repair in placement. The limit is 32%.

3 Paths by class
================

``scripts/path_classes.tcl`` times the placed layout at SS in func mode,
with placement parasitics, ideal clocks, the constraints' 5% derates and
30 ps of setup uncertainty. It takes the worst path to each endpoint of
each search: one search from or to the ports of each interface, one from
the SRAMs, and one over every endpoint for the register paths, which are
sorted by their endpoints. A register path at an endpoint whose worst path
starts at a port or an SRAM is therefore not listed. The classes are given
in the following table.

=====================================  =========  =======  ===========  ===========  ===========================
Class                                  Endpoints  Failing  Worst 1.x    Worst 2.0    Needs
=====================================  =========  =======  ===========  ===========  ===========================
issue stage into row_hit               96         4        +131.9 ps    -9.5 ps      sizing and Vt in repair
issue stage into bursts and open rows  1,344      0        +240.8 ps    +9.2 ps      sizing and Vt in repair
compare and reduce                     767        0        +156.6 ps    +89.8 ps     none
insert fanout                          5,674      0        +176.9 ps    +89.8 ps     none
SRAM read data                         1,071      0        +408.8 ps    +209.5 ps    none
gate enables (ideal clocks)            5          0        +652.0 ps    +591.9 ps    none, see below
request and return ports               1,280      0        +184.0 ps    +158.2 ps    none
AXI ports                              335        0        +199.2 ps    +125.8 ps    none
clk_mc internal                        774        0        +296.2 ps    +234.2 ps    none
crossings (900 ps bound)               42         0        +395.7 ps    +340.4 ps    none
resets and scan ports                  20         0        +536.1 ps    +455.0 ps    none
other clk_core paths                   5,724      0        +105.4 ps    +26.4 ps     sizing and Vt in repair
=====================================  =========  =======  ===========  ===========  ===========================

At the 1.x clocks the worst path is the one that the plan names, from
``u_window.selected`` to an entry's ``row_hit`` (+131.9 ps). At the grade's
clocks synthesis built the issue stage differently, and every clk_core
class but the SRAM reads now has its worst path from the credit counter
``u_issue.issue_count``. The path computes ``iss_room`` through the
six-bit subtraction of the outstanding count (to 493 ps, eight cells
after the register), and then broadcasts ``issue_fire`` to the 48 entries through a
buffer tree with fanouts of 15 and 34 (about 230 ps), before the row-hit
update of the entry. The worst path of the grade::

  Fanout    Cap   Slew  Delay   Time   Description
       5    4.6   84.7  106.7  106.7 ^ u_issue.issue_count[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
       5    3.6   56.4   52.2  158.8 v _35752_/Y (INVx1_ASAP7_75t_R)
       ...  six AO/OA/XNOR cells of the subtraction, all RVT
       1    5.7   61.8   41.7  493.2 ^ _35766_/Y (NAND2x1p5_ASAP7_75t_R)
      15   17.6   52.9   71.7  564.9 ^ _35767_/Y (OR2x6_ASAP7_75t_R)
       4    5.4   28.1   27.6  592.6 v rebuffer3284/Y (INVx4_ASAP7_75t_R)
      11    9.3   24.8   41.6  634.1 v rebuffer2933/Y (BUFx6f_ASAP7_75t_R)
       8    5.1   42.3   30.4  664.5 ^ rebuffer2934/Y (INVx2_ASAP7_75t_R)
      34   23.2   65.3   57.8  722.3 ^ rebuffer2939/Y (BUFx6f_ASAP7_75t_R)
       ...  OR2, AND2, INV, AO21, NOR2, AO21 of the entry's row-hit update
                12.6    0.0  951.3 ^ u_window.entry[20].row_hit$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                      -30.0  970.0   clock uncertainty
                      -28.2  941.8   library setup time
                              -9.5   slack (VIOLATED)

Eighteen of the 19 cells between the registers are RVT, and the
placement stage repairs only slew and capacitance. The SS Liberty tables
give the LVT twin of NAND2x1p5, AO22x1, XNOR2x1 and BUFx6f 19 to 25% less
delay, so a Vt swap on the eight cells of the subtraction (about 385 ps)
is worth about 75 ps, several times the miss, and the broadcast tree can
be sized as well. None of these classes needs
pipelining or retiming at this figure. If the routed layout loses more
than repair can win back, ``iss_room`` is the place for an RTL change: the
credit test can be taken from the next-state counts and registered, which
keeps the issue of one burst every two cycles.

The compare and reduce and the insert fanout have their worst paths from
the same counter, through ``issue_fire`` into ``selected`` and the entries'
valid bits, with 89.8 ps to spare, so their own logic (the age matrix and
the insert broadcast) is no closer. The SRAM read data keeps 209.5 ps (size
RAM through an OR5 into ``st_size``). The gate enables keep 591.9 ps with
ideal clocks. The built tree takes part of it back, because the enable
register is clocked late and the gate early: the look-ahead of section 7
reads 293.8 ps at ``u_clocking.window_enable`` against 69.7 ps at the
window gate, so about 368 ps would remain. The crossings keep 340.4 ps
against their 900 ps bound.

4 Port budgets
==============

The plan gives the request and return ports about 490 ps inside the block
at the grade's clocks, and the AXI ports about 400 ps (Ananke-RBS design
plan, section 12, and design review row R20). Inside is counted from the
input port to the register, or from the register's output to the output
port, so clock-to-output and setup stay in the reserve. The worst path of
each interface and direction, and the register farthest from its pin, are
given in the following table.

==========================  =========  ========  ============  ========  ======================
Interface and direction     Inside     Budget    Slack         Distance  Farthest register
==========================  =========  ========  ============  ========  ======================
request and return, input   354.6 ps   490 ps    +158.2 ps     55.5 um   121.1 um (req_valid)
request and return, output  232.4 ps   490 ps    +211.0 ps     185.3 um  185.3 um (irq_error)
AXI, input                  298.1 ps   400 ps    +125.8 ps     7.0 um    56.9 um (axi_rvalid)
AXI, output                 105.7 ps   400 ps    +279.5 ps     4.2 um    10.5 um (axi_araddr)
==========================  =========  ========  ============  ========  ======================

Every interface is inside its budget. The request and return input of the
grade is ``ret_ready`` into ``ret_last``, whose 25-load broadcast takes
most of its 354.6 ps. The ``irq_error`` register lies 185 um from its pin,
as in the base (179 um), because it belongs to the intake region on the
west and its pin is on the north edge east of the size band. Its path has
211 ps to spare with ideal clocks. R20 is judged at the closure's
sign-off, with the built tree and sign-off's port budgets.

5 Global route and usage
========================

``flow/groute_trial.tcl`` routes the placed layout globally with the
routing stage's layers and adjustment. The clock nets have no tree yet and
are routed as single nets on M6 and M7, so the map overstates those layers
near the clock pins. The route has no overflow. The usage map of the
trial, ``doc/images/release_2_0_trial_congestion.png``, is summarized in
the following table beside the same route of the base's placement.

===============================================  ==========  ==========
Gcells (horizontal M2/M4/M6, vertical M3/M5/M7)  Base, 1.x   2.0 trial
===============================================  ==========  ==========
Horizontal over 90%                              1,605       1,206
Horizontal full                                  765         628
Vertical over 90%                                946         613
Vertical full                                    18          5
Overflow                                         0           0
===============================================  ==========  ==========

The full horizontal gcells lie over the FIFO RAMs, where M4 alone is free,
and along the strap rows of the size RAMs, as in release 1.2. The east
half of the window region is the most used area of the core, at 85 to 100%
in its fullest gcells. The trial is a little less crowded than the base at
the same stage.

6 Own checks on the placed netlist
==================================

``make RELEASE=2_0 own_checks`` ran the project's own checks on the placed
netlist and DEF of the trial, with the benches of the level's copy at the
grade's periods (every log shows ``clocks: clk_core 1.000 ns, clk_mc
0.900 ns``). The results are given in the following table.

========================================  ==============================
Check                                     Result at the trial
========================================  ==============================
Scan shift through every chain            8 of 8 chains
Control outputs unknown after reset       0, RTL and placed netlist
SLVT share                                5.8%
Utilization                               55.20%
Idle ratio (no clock tree, no SPEF)       2.97%
Clock gates closed at idle, on the RTL    12 of 12 runs
========================================  ==============================

The idle ratio is not comparable with the routed figure of release 1.2
(4.32%), because the placed layout has no clock tree and its wires are
estimated.

7 Early sign-off and a look-ahead
=================================

``signoff run signoff/ananke_rbs_2_0.toml --early`` on the placed DEF
passed every check that it runs, with SIGNOFF PARTIAL, the best verdict of
an early run::

  PASS  lock         2 of 2 items passed
  PASS  placement    2 of 2 items passed
  PASS  sdc          22 of 22 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  figures: timed_endpoints=39448 exceptions=29 excepted_endpoints=3378 max_delays_ns=11.9

``make RELEASE=2_0 trial_frozen`` runs the frozen check of
``ananke_rbs_2_0`` with the placed DEF in place of the final one, since
ports, pins, pin order, outline and the upper grid are set by then. It
passed 7 of 7 items against the final DEF of release 1.2::

  pass ports: 0 changes
  pass pins: 0 changes
  pass pin_order: 0 changes
  pass outline: 0 changes
  pass layer/M8: 0 changes
  pass layer/M9: 0 changes
  pass layer/V8: 0 changes

Beyond the trial, the clock-tree stage of the flow was run once on the
placed layout (``make RELEASE=2_0 cts``), to see what repair does with the
grade. After the trees and repair, setup was +24.7 ps and hold +20.0 ps at
the flow's own corners with estimated wires. clk_core reached its
registers at 285.4 to 299.4 ps (skew 14.0 ps) and clk_mc at 226.6 to
238.8 ps (skew 12.2 ps). That database was not routed, extracted or signed
off, and its figures stand only as a hint for the closure.

8 Not run
=========

Routing, extraction, the whole sign-off run, hold at FF, the clock report,
power, the idle ratio on a routed layout of the grade and IR drop were
not run, and the frozen check ran on the placed DEF only. The
spare mix of the grade (a clock gate, a strong buffer and a delay cell in
each cluster) is not built yet. Timing in this run uses ideal clocks, so
skew, the late enable registers and clock-to-output at the built tree are
left out, except in the look-ahead of section 7.

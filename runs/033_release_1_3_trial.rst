=============================================================
033 Release 1.3 placed trial with leaf clock gates
=============================================================

Release 1.3 is built from synthesis on the base floorplan, with leaf clock
gates inferred by synthesis below the five regional gates (Ananke-RBS design
plan, section 13). This run reads the synthesized and placed level before
detailed routing. No RTL patch was written, so the sources of the level are
those of release 1.2 and its bench is the locked bench of 1.2. The figures
come from the rules of commit 4daacbb in the project folder, made with::

  make RELEASE=1_3 place    # sources, synthesis, floorplan, grid, scan, placement
  make RELEASE=1_3 trial    # floorplan_compare, trial_paths, trial_route, trial_image,
                            # slvt_share, utilization, early, trial_frozen

with the credit path read from the placed database by the path script with
``PATHS_FROM='u_issue.issue_count*/CLK'``.

1 Synthesis
===========

Synthesis turns the load enable of every bank of 8 to 16 registers into an
ICGx1_ASAP7_75t_L gate below the region's gate, with the register policy of
the other levels, so registers keep their names and polarity. The ungated
branch (``u_clocking``), the three pointer synchronizers and the registers
on port paths are excepted by name (``LEAF_GATE_EXCEPT`` in the Makefile);
the port registers were found by tracing every input port forward and every
output port back on the synthesized netlist of 1.2. The following table
compares the netlist with that of 1.2.

===================================  ===============  ===============
Figure                               1.2              1.3
===================================  ===============  ===============
Cells (registers)                    32,750 (7,486)   29,549 (7,486)
Area, macros included                8,658.3 um2      8,361.0 um2
Leaf clock gates                     0                312
Registers behind leaf gates          0                3,076
Slack by synthesis's own estimate    1 ps             2 ps
===================================  ===============  ===============

The gates replace the enable multiplexers of their registers, which is why
the netlist has 3,200 fewer cells. Synthesis reports the rest as 1,368 bits
in sets under 8 (most of them the age matrix, whose bits load one by one)
and 343 bits with a late or untimed enable. Four banks of at least 8
registers whose RTL writes a shared load enable got no gate:

=============================  ==========  =====================================
Bank                           Bits        Loaded from
=============================  ==========  =====================================
u_window.entry[n].burst        48 x 8      the picker's issue stage (issue_own)
u_window.open_row[n]           16 x 17     the picker's issue stage (issue_fire)
u_issue.ar_words               8 x 26      the issue stage (ar_write)
u_intake.slot_table            32 x 10     the CONFIG path of the intake head
=============================  ==========  =====================================

The plan names the first three as the risk of section 13: a gate's enable
must settle before the gate's clock, which comes one subtree earlier than
its registers' clock, so a bank loaded from the issue stage may not gate at
full speed. Synthesis kept their multiplexers. They stay ungated in this
release and are listed as open in the README.

2 Placement
===========

``floorplan_compare`` passes 8 of 8 items against the base, so the die,
rows, tracks, regions, pins, blockages, macros and supply nets are those of
release 1.2. The 32 spare clusters of the mix of release 2.0 are added after
global placement, 3 in the intake, 3 in the size table, 17 in the window, 6
in the return and 3 in the axi region (fewer than the 36 of 2.0, since the
cluster count follows the cell count). The planned utilization is 53.57%
against the target of 54 +- 1.5% (53.90% with the spares). The early
sign-off run on the placed DEF passes its 5 checks, and the frozen check
passes 7 of 7 items against the final DEF of release 1.2.

3 Paths by class
================

The worst setup path of each class at SS in func mode, with ideal clocks
and estimated wires, is given in the following table in ps, beside the same
classes on the routed layout of run 034.

=========================================  ==========  ======  ======
Class                                      Endpoints   Placed  Routed
=========================================  ==========  ======  ======
issue stage into row_hit                   96          +129.0  +56.9
issue stage into bursts and open rows      1,344       +285.3  +139.7
compare and reduce                         770         +174.4  +55.6
insert fanout                              5,671       +191.8  +65.8
SRAM read data                             1,071       +476.4  +487.3
gate enables (regional)                    5           +712.9  +527.5
leaf gate enables                          312         +182.7  +56.7
request and return ports                   1,280       +159.5  +54.9
AXI ports                                  335         +161.4  +61.6
clk_mc internal                            774         +386.1  +212.6
crossings                                  42          +334.9  +353.5
resets and scan ports                      20          +540.5  +486.2
other clk_core paths                       5,682       +142.3  +56.0
=========================================  ==========  ======  ======

The leaf gate enables are a class of their own. Their worst path on the
placed layout runs from ``u_window.insert_stream[1]`` to ``clockgate$_253``
with +182.7 ps, and every one of the 312 meets. The credit path, from the
``u_issue.issue_count`` registers, meets with +281.5 ps placed (into
``u_issue.rec_mask[1]``) and +106.1 ps routed. The banks loaded from the
picker's issue stage that were gated meet with the issue-stage classes
above; the ungated ones of section 1 keep +139.7 ps routed into their
multiplexers, which a gate, clocked one subtree earlier and needing its own
setup, would spend. Many classes sit near +55 ps on the routed layout
because leakage recovery moves cells to higher thresholds until the floor.

4 Global route
==============

The trial's global route of the placed layout, before the clock trees and
repair, left 4 gcells of the horizontal layers over 100% (102.8% at most,
near 85.5, 0.6 um at the south edge, between the FIFO RAMs). Tracks taken:
M2 68.8%, M3 67.7%, M4 67.3%, M5 55.0%, M6 63.3%, M7 59.6%
(``doc/images/release_1_3_trial_congestion.png``). The route of the routing
stage, after the trees and repair, ended without overflow (run 034).

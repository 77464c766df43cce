=======================================================
046 Release 4.1 ECO stage, sign-off and own checks
=======================================================

The layout of release 4.1 is a scripted functional ECO on the routed and
filled database of release 4.0 (Ananke-RBS design plan, section 16.3). The
figures of this record come from the project folder at commits b932d95 to
60ecda8, on the same layout, made with::

  make RELEASE=4_1 eco eco_gds            # the ECO stage, flow/eco_bound.tcl
  make RELEASE=4_1 eco_bound_cases        # the stage stopping at a raised floor
  make RELEASE=4_1 signoff_level          # sign-off, clock report, own checks
  make RELEASE=4_1 signoff_record         # signoff run --record
  make RELEASE=4_1 views views_check final_paths eco_image
  make RELEASE=4_0 final_paths

1 ECO stage
===========

The stage starts only from the final DEF of release 4.0 at its digest
(adbd8b93...a2cc, run 042), which ``make RELEASE=4_0 final`` makes first.
It finds ``ar_wake`` as the OR4 of the four XOR2 compares of the AR
pointers at their flops' QN, and sorts the loads of that net by the
registers that their cones reach. It refuses a layout in which either is
mapped otherwise. The log gives::

  AR wake net: _21855_, driven by _44629_
    region wake: _53279_/D (OR5x2_ASAP7_75t_R), 1 registers of u_clocking
    load logic: _53137_/B1 (AO32x1_ASAP7_75t_R), 1 registers of u_axi
    load logic: _44630_/A (INVxp33_ASAP7_75t_R), 34 registers of u_axi
  Cone centre: (177.4, 4.6) um
  Bound cells: 10, 10 spares and 0 new
  Parasitics: 21 changed nets estimated (11 of them in the start's extraction), the rest extracted
  Nets to route: 21

The bound ar_room = ~o6 & ~(v & o5 & ... & o0) is built from the flops'
QN, o being the outstanding count and v ``axi_arvalid``, and the two
load-logic pins move to ``ar_wake & ar_room``. The stage maps this term
from the RTL patch rather than copying the changed registers' cones from
the synthesized netlist of 4.1, as the ECO of release 1.1 did: synthesis
folds the load condition into the next-state logic of the 35 registers
that it enables, together with ``axi_arready`` and the resets, so a copied
cone would replace cells fed by ``axi_arready`` (design review R35). The
synthesized netlist is the reference that sign-off's equiv check proves
the ECO netlist against. Each gate takes the free
spare of its kind nearest the cone's centre, as the following table gives.
No new cell was needed.

==========  =====================  ====================  =================
Gate        Spare                  Master                From the centre
==========  =====================  ====================  =================
both01      spare_axi_2_nor1       NOR2x1_ASAP7_75t_L    5.2 um
both23      spare_axi_2_nor0       NOR2x1_ASAP7_75t_L    5.9 um
both45      spare_axi_1_nor1       NOR2x1_ASAP7_75t_L    25.0 um
low_n       spare_axi_2_nand1      NAND2x1_ASAP7_75t_L   5.4 um
low_v       spare_axi_1_nor0       NOR2x1_ASAP7_75t_L    25.7 um
full_n      spare_axi_2_nand0      NAND2x1_ASAP7_75t_L   7.0 um
room_n      spare_axi_1_nand1      NAND2x1_ASAP7_75t_L   25.4 um
room        spare_axi_2_inv1       INVx2_ASAP7_75t_L     6.8 um
wake_n      spare_axi_1_nand0      NAND2x1_ASAP7_75t_L   26.2 um
wake        spare_axi_2_inv0       INVx2_ASAP7_75t_L     7.8 um
==========  =====================  ====================  =================

Before routing, every net that the change leaves alone keeps the
parasitics extracted from the routed start and the 21 changed nets take
the placement estimate. The stage fails below +50 ps of setup or 0 of
hold on these paths (design review R35). With the floor raised to 70 ps
it stopped before routing, as ``make RELEASE=4_1 eco_bound_cases`` shows.
The slacks at the stage's corners, in ps, are given in the following
table.

=======================================  ==============  =============
Path                                     Before routing  After routing
=======================================  ==============  =============
Setup through the bound, 70 endpoints    +287.6          +263.3
Setup from axi_arready, 107 endpoints    +60.6           +61.1
Hold through the bound, 70 endpoints     +91.8           +94.5
Hold from axi_arready, 49 endpoints      +31.1           +31.0
=======================================  ==============  =============

The route of the 21 nets left no router violation. The router reports one
M5 spacing among cells, fill and blockages that it does not count, the
same warning as in the route of release 4.0; sign-off's drc and routing
checks pass. A second run
of the stage from make gave the same final DEF (1e165106...).

2 Sign-off
==========

``signoff run signoff/ananke_rbs_4_1.toml`` passed 29 checks and failed
only the record check, since the configuration had no row yet. The run
with ``--record`` then gave SIGNOFF PASS with 29 checks, and its row is in
``runs/signoff.csv``. Short excerpts of the report follow::

  PASS  frozen       9 of 9 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        8 of 8 items passed
  SIGNOFF PASS ananke_rbs_4_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check against the final DEF of release 4.0 finds no change of
ports, pins, pin order, outline, clock tree, placement or the M8, M9 and
V8 layers, with the figures cells_added 0, cells_removed 0, cells_resized
0, cells_moved 0 and nets_rerouted 21, each held by a goal. The ten spares
keep their masters and places, so the configuration excepts nothing.
Equiv proves the ECO netlist against the synthesized netlist of 4.1 and
rtl against its RTL. Gatesim runs all twelve runs on both netlists from
three random starts and from all ones, the AXI bound check and the parts
reset_core_full and slow_flush among them. The main figures beside those
of release 4.0 (run 042) are given in the following table.

======================================  ==================  ==================
Figure                                  4.0 (run 042)       4.1
======================================  ==================  ==================
Setup slack, func SS                    +51.3 ps            +51.3 ps
Hold slack, all modes and corners       +21.7 ps            +21.7 ps
Setup, func TT, worst path              +224.4 ps           +220.5 ps
Static IR drop, VDD / VSS               1.48 / 1.53%        1.48 / 1.53%
Power, sign-off's workload, SS          64.98 mW            64.99 mW
Wire length                             353,623 um          353,903 um
Synthesized cells                       31,696              31,614
Mutants, all / control                  28 of 30, 20 of 20  29 of 30, 20 of 20
======================================  ==================  ==================

The worst path at TT in func mode runs from ``axi_arready`` to
``u_axi.discard_count[4]`` in both releases.

3 Path classes
==============

The worst setup path of each class on the routed layout at SS, in ps, by
``make final_paths`` on 4.0 and 4.1, is given in the following table.
Every other class is equal in both.

=============================  ========  ========  =====================================================
Class or group                 4.0       4.1       Worst path of 4.1
=============================  ========  ========  =====================================================
AXI ports                      +69.1     +62.2     axi_arready -> u_axi.discard_count[4]
clk_mc internal                +248.7    +247.2    u_axi.discard_count[0] -> u_axi.r_err[30]
resets and scan ports          +518.7    +466.1    u_axi.axi_arvalid -> scan_out[7]
ar_bound (new group)           \-        +263.3    u_axi.outstanding[1] -> u_axi.ar_rptr_gray[0]
=============================  ========  ========  =====================================================

No cell on the ``axi_arready`` paths changed. The path to
``discard_count[4]`` lost 6.9 ps because the outstanding count's QN nets
now also drive the bound, with wires to clusters 1 and 2: their slews
rise, and the timer carries the worst slew of a full adder's inputs to its
output, so the adders of ``outstanding_next`` on that path switch slower.
The QN net of ``axi_arvalid`` gained the same load, which costs the scan
output path 52.6 ps of its 518.7. The AXI port paths stay within their
budgets, with 450.7 ps inside the block on the input side.

4 Clocks
========

The clock trees are those of release 4.0, and the report of 4.1 is that
of 4.0 to 0.1 ps, as the following table gives.

======================================  ========================  ======================
Figure, func mode                       4.1                       Limit
======================================  ========================  ======================
Mean insertion clk_core SS / FF         296.9 / 173.0 ps          1.3's +- 10 ps
Mean insertion clk_mc SS / FF           236.1 / 139.6 ps          1.3's +- 10 ps
Insertion clk_core func / shift, SS     315.8 / 319.4 ps          350 ps
Insertion clk_mc, SS                    237.5 ps                  350 ps
Skew clk_core / clk_mc, SS              40.6 / 10.6 ps            80 ps
Port registers from the mean            11.2 ps (FF)              30 ps
Clock-pin slew, TT                      41.7 ps                   60 ps
======================================  ========================  ======================

The mean of clk_mc moved by 0.1 ps against 4.0 (236.0 and 139.5 ps), the
extraction of the rerouted nets beside its wires.

5 Own checks
============

``make RELEASE=4_1 own_checks`` passed every check, with the figures of
the following table.

==================================  ===========================================
Check                               Result
==================================  ===========================================
scan_shift                          8 of 8 chains
four_state                          0 unknown control outputs
slvt_share                          0.2%
utilization                         58.19% (the placed layout of 4.0)
idle_ratio                          2.78%
gate_idle                           12 of 12 runs
gate_se_check                       413 of 413 gates
power_beside 4.0                    workload 9.780 against 9.777 mW (+0.03%),
                                    idle 0.2646 and leakage 0.1159 mW in both
spare_mix                           34 of 34 clusters hold the mix, 10 cells
                                    in use (the ECO's), 466 free
latency_probe                       worst first tile 9 cycles (bound 10)
write_edge_probe                    workload, reset_core, reset_mc, 5 register
                                    files
==================================  ===========================================

The ten spares that the ECO took keep their names, so the power script
counts them with the spares, apart from the standard cells: the spares
take 0.0092 mW on the workload in 4.1 against 0.0072 mW in 4.0, and the
0.0020 mW of the bound is not in the standard-cell figure of 4.1.

6 Views and pictures
====================

``make RELEASE=4_1 views views_check`` wrote the netlist, SPEF at three
corners, LEF, constraints, timing models of both modes at SS and FF (each
corner in a session of its own) and GDS, and read them back 12 of 12,
within 2.85 ps of sign-off's setup and 1.38 ps of its hold.

``make RELEASE=4_1 eco_image`` draws the layout with the ten cells of the
ECO ringed (``doc/images/release_4_1_layout.png``) and a close-up of the
axi region with each cell numbered and named by its gate
(``doc/images/release_4_1_eco_cells.png``).

7 Not run and weaknesses
========================

- The project's own equivalence job was not run on 4.1; sign-off's equiv
  and rtl checks prove the ECO netlist.
- The stage's timing before routing counts the changed nets by the
  placement estimate. After routing the ``axi_arready`` paths are within
  0.5 ps of it, and the bound's paths 24.3 ps lower, at +263.3 ps.
- The AXI port class keeps +62.2 ps at SS, 12.2 ps over the floor, and the
  design's worst path stays that of 4.0 (+51.3 ps in the queue's read
  address).
- The clean clone build and the release runs of 4.1 are not in this
  record.

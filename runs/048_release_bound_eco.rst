=====================================================================
048 Releases 1.2.1, 2.1, 1.3.1 and 3.1: RTL, bench and ECO stage
=====================================================================

Releases 1.2.1, 2.1, 1.3.1 and 3.1 take the AR load bound of release 4.1
at the 32 credits of their loop, on the sources and the routed layouts of
releases 1.2, 2.0, 1.3 and 3.0 (Ananke-RBS design plan, section 17). The
figures of this record come from commits 42a89d1 to f72ba9c, in clones of
the project with build folders of their own, made with::

  make RELEASE=1_2_1 bench                  # lock, design, bench, coverage, mutants
  make RELEASE=2_1 bench BENCH_CHECKS=lock,design,bench
  make bench_cases_1_2_1 bench_cases_2_1    # planted faults, generated records
  make RELEASE=1_2_1 eco eco_gds            # and 2_1, 1_3_1, 3_1, 4_1
  make RELEASE=1_2_1 eco_bound_cases        # and 1_3_1, 3_1
  make RELEASE=4_1 masks_bound

Every start was built first from a clean build folder, and each final DEF
came out at its digest of the release notes, section 1.2: 1.0 f4d6f2c8,
1.1 d1467653, 1.2 7beb0c35, 2.0 36666e9c, 1.3 69d8988e, 3.0 522cb165 and
4.0 adbd8b93.

1 Bench
=======

One bench patch applies with no fuzz to the benches of releases 1.2 and
2.0. It checks at every clk_mc edge that the reads held by the controller
model, plus one while ``axi_arvalid`` is high, are at most 32, across
clk_core resets, and adds a slow flush to reset_core (design plan, section
17.4). On the RTL of release 1.2 the sign-off bench passes 16 of 17 items,
and reset_core fails with::

  BENCH FAIL at 14812.800 ns: 33 reads at the controller with axi_arvalid counted, at most 32 allowed
  BENCH FAIL at 15086.825 ns: good beat of data that the controller never returned: slot 643 tile cc beat 0 streams 00000001

The RTL of release 2.0 at its own clocks fails the same way at 13300.950
and 13545.500 ns. The cases of ``tests/cases/bench_cases_table.txt``, each
run through the sign-off bench and then its targeted run alone, are given
in the following table, with their generated records in
``tests/cases/bench_cases_release_1_2_1.txt`` and ``..._2_1.txt``.

=====================  =======================================  ================================================
Case                   Sources                                  First failure of reset_core
=====================  =======================================  ================================================
release_1_2_rtl        1.2.1's bench on 1.2's RTL               33 reads at the controller ..., at most 32
release_2_0_rtl        2.1's bench on 2.0's RTL                 33 reads at the controller ..., at most 32
bound_check_off        bound check planted off, older RTL       good beat of data that the controller never
                                                                returned: slot 643 tile cc beat 0
bound_33               RTL bound planted at 33 reads            33 reads at the controller ..., at most 32
=====================  =======================================  ================================================

The bound planted at 33 keeps the returned data right, because 33 reads
fit the six-bit counts, so only the bound check can fail it. On the
bound's sources the sign-off bench passes 17 of 17 items at 1.2.1 and
2.1, and the slow flush reports a second reset with 32 reads at the
controller, all of the first flush, then 64 R beats dropped and 192 beats
of 96 ARs. At 1.2.1 coverage is 100% of lines (418) and branches (199),
and mutants 29 of 30 with 20 of 20 in control. The survivor is
``u_issue.read_pointer[1]`` stuck at 0 in ``ar_empty``, as in run 012. No
mutant lands on the new ar_room logic, and the long-latency figure is
351 beats per kcycle, that of release 1.2.

2 Finding ar_wake
=================

The stage of release 4.1 took ``ar_wake`` as the OR4 of four XOR2 at the
pointers' flops. On the final layout of release 2.0 it stopped with::

  Error: eco_bound.tcl, 138 no XOR of the AR pointers' bit 0 at their flops' QN

since 2.0's synthesis inverts the read pointer and feeds its load logic
the AND4 of four equal bits, the complement of ``ar_wake``.
``flow/ar_wake_net.py`` now lists, from the Liberty functions of the
cells fed by the eight pointer flops, every net whose function is
``ar_wake`` or its complement, and the stage sorts the loads of the nets
that are not copies of another (design review R39). What it found in each
start is given in the following table.

=======  ==========================  =====================================  ==================================
Level    Net into the load logic     Load-logic pins                        Region wake
=======  ==========================  =====================================  ==================================
1.2.1    _22919_, wake               OA211 C, 35 registers of u_axi         OR2 on the same net
2.1      _22735_, empty (AND4)       OR3 B, 35 registers                    NAND2 on the same net
1.3.1    _20559_, wake               AND3 C, 35 registers                   AND3 on empty net _28538_
3.1      _20559_, wake               AND3 A, 35 registers                   AND3 on empty net _28538_
4.1      _21855_, wake (OR4)         AO32 B1, 1 register; inverter, 34      OR5 on the same net
=======  ==========================  =====================================  ==================================

With the net found so, the stage made release 4.1 again from the final
DEF of release 4.0 at its digest, 1e165106...5e8e, with the slacks of run
046. A first version that skipped every load driving another candidate net
left 4.1's inverter out and found its 34 registers on the inverter's
output, so that the load logic came from two nets, and the stage stopped.
It now reaches copies through the loads of the net they copy.

3 ECO results
=============

Each gate of the bound takes the free spare of its kind nearest the
cone's centre in the axi region. No new cell was needed in any level. The
slacks at SS, in ps, before and after routing are given in the following
table.

=======  ======  ===============  ===============  ===============  =============  ======
Level    Spares  Setup through    Setup from       Hold through     Hold from      Nets
                 the bound        axi_arready      the bound        axi_arready
=======  ======  ===============  ===============  ===============  =============  ======
1.2.1    10      +277.3 / +286.2  +132.6 / +131.4  +102.7 / +99.1   +20.8 / +20.8  20
2.1      9       +228.8 / +215.3  +51.6 / +50.5    +112.2 / +115.9  +20.5 / +20.3  19
1.3.1    10      +255.7 / +238.4  +60.9 / +59.6    +113.0 / +113.0  +30.5 / +30.6  20
3.1      10      +205.1 / +177.3  +59.2 / +58.3    +119.3 / +117.9  +49.7 / +49.7  20
4.1      10      +287.6 / +263.3  +60.6 / +61.1    +91.8 / +94.5    +31.1 / +31.0  21
=======  ======  ===============  ===============  ===============  =============  ======

The axi_arready paths of 2.1 keep +50.5 ps against the floor of +50 ps,
the thinnest of the five. The stage with its floor raised to 70 ps
stopped before routing for 1.3.1 and 3.1, and with 140 ps for 1.2.1,
whose start keeps about 130 ps on those paths (``make eco_bound_cases``).

4 Start of 1.2.1
================

The first ECO of 1.2.1 ran its start's chain with the level's exported
netlist and constraints in the sub-makes' environment, and a plain
``final`` in the chain took the level's own command-line release: make
recursed until stopped. With the release given empty, the base was then
laid out from the netlist of 1.2.1 and its final DEF failed the digest
check of release 1.0, so the chain stopped there::

  build/ananke_rbs/final.def: FAILED
  build/ananke_rbs/final.def is not the final DEF of release 1.0: the ECO of release 1.1 does not start

The chain's sub-makes now run with SYNTH_NETLIST_FILES, SDC_FILE and
SHIFT_SDC_FILE removed from their environment (design review R40). The
base was laid out again, came back at f4d6f2c8, and the ECO of 1.2.1 ran
on 1.2's final DEF at its digest.

5 Fill and masks
================

``make RELEASE=4_1 masks_bound`` compared the GDS of 4.1 with that of 4.0
and failed::

  SLVT     drawing      97/0         256     45.008       0  BASE LAYER
  LVT      drawing      98/0         527     94.303       0  BASE LAYER
  FAIL: 2 layers outside M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 differ: SLVT drawing, LVT drawing

The stage removed the fill of the start and placed it again, and the new
fill took other threshold-voltage flavours. It now keeps the fill unless
new cells need room (design review R42). Release 4.1 made again so took
the same ten spares, the same 21 nets and the same slacks, with the final
DEF 1245ca1c5d55421e..., and its comparison with 4.0 passed::

  M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 differ (72 to 1 polygons each)
  PASS: 12 layers differ, all of them metal or via layers

Every level was then made with the fill kept, with the spares, nets and
slacks above: 1.2.1 in the project folder, 4.1 in its clone, and 2.1,
1.3.1 and 3.1 both in the project folder and in their clones, with equal
final DEFs. Their digests are 5b1cdb1e (1.2.1), f53045c0 (2.1), 215792e7
(1.3.1), 1fcb4244 (3.1) and 1245ca1c (4.1). The sign-off runs and own
checks of the five levels follow in run 049.

6 Not run
=========

The bench of releases 1.3.1 and 3.1 was not run apart, since their RTL
and bench are those of 1.2.1. The flow model was not run again: it has
two credits and no depth of its own, and its result of run 045 covers the
rule at every depth.

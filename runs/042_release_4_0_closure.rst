==================================================================
042 Release 4.0 closure: routed layout and sign-off, one knot open
==================================================================

The frozen floorplan of run 041 was routed, filled and streamed to GDS in
``build/ananke_rbs/release_4_0``. Every sign-off check of
``ananke_rbs_4_0`` passes on it but routing, drc and lvs, which fail at one
knot on the pin edge of FIFO RAM 3, and the record, which waits for a
clean layout. Those four items stand in ``signoff/pending``, so the
level's sign-off is OPEN. The figures come from commit 754da2b, whose
rebuild gave the same final DEF (SHA-256 bd933ba1...f1b0), made with::

  make RELEASE=4_0 gds
  make RELEASE=4_0 signoff_level      # signoff run, clock_report, own_checks

1 Routing the FIFO RAMs' pins
=============================

The route after the trees of every build below ended without overflow,
and the route after repair too, except where noted. The detailed routes
are given in the following table with the violations that their second
call left.

=====================================================  ==========  ===========================
Build                                                  Violations  Where
=====================================================  ==========  ===========================
Frozen floorplan, FIFO RAMs in their slots             645         pin edges of RAMs 0 and 1
RAMs stepped so that no M5 track lies over the pins    136         pin edge of RAM 3
RAMs stepped for an M5 track 4 nm outside the edge     3           RAM 3, x 122.80, y 18.54 um
Same, with vias kept out of pins above M3 (released)   4           RAM 3, the same knot
Same rule, RAMs in their slots                         679         pin edges of RAMs 0 and 1
Same rule, track 28 nm outside the edge                630         pin edges of RAMs 0 and 3
Released build, pin channels at 20% density            9           RAM 3, x 123, y 19 um
Released build, FIFO row 48 nm higher                  6           RAM 3, x 123, y 19 um
RAM 3 moved 1.25 um east, over the M7 strap            -           1 edge over after repair
RAM 3 moved 48 nm further east                         -           1 edge over after repair
RAM 3 moved 96 nm further east                         138         -
RAM 3 moved 192 nm further east                        1           an open pin of rst_mc_n
=====================================================  ==========  ===========================

The 128x64 register file runs its M4 supply stripes to 48 nm from its pin
edge, and the router drops access vias inside the macro where an M5 track
lies over the pins or just inside the edge; the stripes' end-of-line and
spacing rules then fail at every such pin. With an M5 track 4 nm outside
the edge of every RAM, RAMs 0 to 2 route clean. The knot that stays lies
on RAM 3's east edge, where the write-data nets of ``wdata_in[30]`` to
``[40]`` arrive on M6 from the axi region and drop to their pins on the
one M5 track beside the edge. The VSS and VDD straps on M6 cross the pins
at y 18.86 and 19.24 um, with an M7 strap at x 123.66 um and the M5 straps
at 123.96 and 124.25 um, 0.6 to 1.5 um outside the edge. Two nets,
``_12181_`` (``wdata_in[32]``) and ``net12649`` (``wdata_in[33]``), take
V5 cuts on that track 32 nm apart, which gives one short, one V5 cut
spacing and two end-of-line markers. A third call, other seeds, more
access points, taking up the two nets' wires or the 57 nets within 2 um,
an M5 obstruction over the knot and cutting the M6 straps there were tried
on the routed database by hand and none closed it; they are not part of
the flow. The routes are deterministic at four threads, so every rebuild
gives this knot.

2 Sign-off
==========

``signoff run signoff/ananke_rbs_4_0.toml`` on the routed layout passes 26
checks and fails routing, drc, lvs and record, all pending. Its figures
are given in the following table.

=========================================  ==========================================
Check                                      Result
=========================================  ==========================================
slack                                      setup +52.7 ps at SS in func mode,
                                           hold +22.3 ps
corners, parasitics, electrical            pass
crossings                                  12 of 12, all eight bits of the
                                           read-data write pointer within the
                                           1,000 ps bound (643 to 814 ps to spare)
ir                                         VDD 1.48%, VSS 1.53%
frozen                                     no change of ports, pins, pin order,
                                           outline, M8, M9 or V8 against 1.3
goals                                      workload and latency_100ns at 1,000
                                           beats per kcycle, die 18,476 um2
gatesim, bench, coverage, mutants, equiv   pass
routing, drc, lvs                          the knot of section 1 (pending)
record                                     no row yet (pending)
=========================================  ==========================================

The excerpt of the run's failing items::

  FAIL  lvs          6 of 7 items passed
          fail shorts: 1 shorts: _12181_ to net12649
  FAIL  drc          3 of 4 items passed
          fail rule/V5.S.1-2-3: 1 of 'Min. spacing between V5 : 33nm' at (122.80, 18.54)

3 Clocks, power and own checks
==============================

The clock report passes in both modes at SS, TT and FF. The mean
insertion of each domain in func mode against release 1.3's is given in
the following table.

========  ======  ===========  ===========  ======  =========
Domain    Corner  Release 1.3  Release 4.0  Change  Tolerance
========  ======  ===========  ===========  ======  =========
clk_core  SS      288.4        296.8        +8.4    10
clk_mc    SS      230.1        235.9        +5.8    10
clk_core  FF      169.9        173.0        +3.1    10
clk_mc    FF      136.7        139.5        +2.8    10
========  ======  ===========  ===========  ======  =========

clk_core's largest insertion is 315.7 ps and its skew 40.5 ps at SS, and
the port registers lie within 11.1 ps of their domain's mean. The own
checks pass: scan shift through all 8 chains, four-state, SLVT, plan
utilization 58.19%, idle ratio, gate_idle, every leaf gate's SE on
scan_en, the spare mix in all 34 clusters, the latency probe (9 cycles),
and the power beside release 1.3 in one run with 1.2's bench and windows,
macros left out, given in the following table.

==========================  ===========  ===========  ========
Figure at SS                Release 1.3  Release 4.0  Change
==========================  ===========  ===========  ========
Workload power, mW          9.37         9.78         +4.4%
Leakage, mW                 0.098        0.116        +18.8%
Idle power, mW              0.249        0.265        +6.4%
Idle ratio                  2.66%        2.71%        limit 15%
==========================  ===========  ===========  ========

The records' 2,240 registers sit behind 192 leaf gates, and no bank is
ungated in 4.0 that 1.3 gates (run 040).

4 Open
======

- The knot of section 1 keeps routing, drc and lvs open; the hand-made
  attempts moved it or opened other pins, and no scripted ECO stage yet
  clears it.
- Views, pictures of the routed layout and the release runs wait for a
  clean layout.

=============================================================
038 Release 3.0 closure and sign-off
=============================================================

The frozen floorplan of run 037 was routed, filled, extracted and streamed
to GDS, and release 3.0 was signed off in the project folder. The figures
come from commit a383cd5, made with::

  make RELEASE=3_0                  # layout stages through the GDS
  make RELEASE=3_0 signoff_record   # signoff run --record
  make RELEASE=3_0 clock_report own_checks

The final DEF of release 3.0 has the SHA-256 digest
522cb165b21a6665c13e5af1c620dfa81ba053fc21061d1ffddbaa24cb92faf1.

1 Builds
========

Closure took four builds, each read at its routed layout or its sign-off,
with the cause of each miss fixed before the next. They are given in the
following table (SS func setup and worst hold in the flow, ps).

=====  ==============================================  ======  ======  =====================================
Build  Change                                          Setup   Hold    Outcome
=====  ==============================================  ======  ======  =====================================
1      FIFO row 1.10 um up, M6 straps out over it      -       -0.1    final stage stopped on hold
2      hold repair on global routes to 30 ps           +55.6   +22.7   sign-off: IR 5.85% / 5.22%
3      FIFO row 2.16 um up, M6 straps kept             +55.1   +23.2   sign-off: 5 pins at 340 ps slew
4      recovery on the routed layout keeps slew        +55.1   +23.2   SIGNOFF PASS, 29 checks
=====  ==============================================  ======  ======  =====================================

In build 1 the only hold miss was ``scan_in[6]`` into the first flop of
chain 6 (``u_window.entry[6].size[1]``, behind a leaf gate), -0.07 ps at FF
in shift mode: repair on global routes had left it at +20 ps, and the
extracted wires took 20 ps off. Repair on global routes of 3.0 now works to
30 ps of hold, and the path ends at +23.2 ps.

Build 2 routed clean, and its sign-off passed every check but the static
drop, 5.85% on VDD and 5.22% on VSS, worst at the FIFO RAMs (36.9 mV at
``g_fifo_ram[1]``) and 3.5% at the standard cells just above the row. With
the M6 straps left out over the row, the RAMs' M5 straps reached M6 only
beyond it. Build 3 keeps the straps and lifts the row by 2.16 um instead
(run 037), and its drop is 2.03%.

Build 3's sign-off found 5 pins at 339.8 ps of slew against the limit of
320 ps at SS. Leakage recovery on the routed layout had taken the
inverter ``_30657_`` from INVxp67 to INVxp33, and it drives four loads over
about 20 um. Recovery moved cells by setup and hold only, and nothing
repairs after it on the routed layout, so it now moves back a cell whose
move drives a pin over its slew limit. Release 1.3 rebuilds to its DEF
digest with the change.

The route after repair ended without overflow in builds 2 to 4, and
detailed routing with no violation. Recovery on the routed layout moved
9,086 cells up in threshold and 21 down in size, and moved 334 back; the
cells by threshold went from 4,586 SLVT, 2,769 LVT and 35,557 RVT to 277,
2,301 and 40,334.

2 Targets
=========

The targets of release 3.0 against the figures of build 4 are given in the
following table. Power figures come from one run of the power script on the
routed layouts of 1.2, 1.3 and 3.0 (``make RELEASE=3_0 power_targets``), at
SS, macros left out, with 1.2's bench and windows for all three.

==============================================  ===========  ===========  ===========  =======
Target                                          Release 1.2  Release 1.3  Release 3.0  Verdict
==============================================  ===========  ===========  ===========  =======
Workload standard-cell power, 20% lower         12.90 mW     9.37 mW      9.13 mW      -29.2%
Standard-cell leakage, 25% lower                0.331 mW     0.098 mW     0.115 mW     -65.2%
Idle standard-cell power, no higher             0.553 mW     0.249 mW     0.262 mW     pass
Idle ratio, at most 15%                         4.29%        2.66%        2.87%        pass
Insertion at most 350 ps, SS                    -            -            297.6 ps     pass
Skew at most 80 ps, SS (clk_core / clk_mc)      -            -            30.2 / 11.2  pass
Port registers within 30 ps of the mean         -            15.4 ps      11.4 ps      pass
Clock-pin slew, TT (limit 60 ps)                -            -            44.4 ps      pass
Setup at SS in func mode, +50 ps                +130.6 ps    +56.1 ps     +55.4 ps     pass
Hold, both modes, 8 ps uncertainty              +7.3 ps      +7.7 ps      +23.3 ps     pass
SLVT at most 32% of cells                       3.1%         0.2%         0.7%         pass
IR drop at most 2.5%                            1.96%        1.95%        2.03%        pass
Die area, 16,623 to 16,633 um2                  -            -            16,628.2     pass
==============================================  ===========  ===========  ===========  =======

The 1.2 and 1.3 figures are those of runs 034 and 035 where no new run
measured them. Against 1.3 in the same run, 3.0's workload power is 2.6%
lower (the clock tree 8.8% lower, with 604 clock cells against 657), and
its leakage 18% higher, since recovery in the shorter core kept more LVT and
SLVT cells (SLVT leakage 0.022 against 0.007 mW). The leaf gates are those
of 1.3: 312 gates on 3,076 registers, 40.35% of the register clock edges
removed on the workload.

3 Clock trees
=============

The clock report passes in both modes at SS, TT and FF. Its figures for
func mode are given in the following table, in ps; these are the insertion
delays that the derivative chip balances to.

========  ======  ======  ========  =====  ======  ====
Clock     Domain  Corner  Earliest  Mean   Latest  Skew
========  ======  ======  ========  =====  ======  ====
clk_core  core    SS      267.4     285.0  297.6   30.2
clk_core  core    FF      151.4     167.0  175.6   24.2
clk_mc    mc      SS      217.9     226.6  229.1   11.2
clk_mc    mc      FF      124.1     134.0  136.8   12.8
scan_clk  core    SS      272.3     289.9  302.5   30.2
scan_clk  mc      SS      222.5     231.2  233.7   11.2
========  ======  ======  ========  =====  ======  ====

Each region's trunk ends in one gate, and the 312 leaf gates sit below the
regional gates of the intake (12), size table (7), window (197) and return
(96). Ungated sinks arrive 0.9 to 13.8 ps after gated ones on average per
region (intake the most). The 984 clk_core and 308 clk_mc port registers
lie within 11.4 ps of their domain's mean at SS and 10.8 ps at FF. The worst
clock-pin slew is 49.8 ps at SS, 44.4 ps at TT and 43.9 ps at FF.

4 Sign-off
==========

``signoff run signoff/ananke_rbs_3_0.toml --record`` gave the following
lines (excerpt).

::

  PASS  lock         3 of 3 items passed
  PASS  frozen       2 of 2 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  routing      5 of 5 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  PASS  goals        3 of 3 items passed
  SIGNOFF PASS ananke_rbs_3_0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures: setup +55.4 ps (SS func), hold +23.3 ps (FF func), IR drop
2.03% (12.8 mV), block power 64.46 mW at SS with 55.77 mW in the macros,
40,281 placed cells, 29,540 synthesized cells, wire 317,767 um on M2 to
M7 and none on M8 or M9, 0 DRC and 0 router violations, and the mutation
figure of the locked bench, 29 of 30, with the survivor of run 012. The
frozen check holds ports and pin order to release 1.3's final DEF.

The own checks of the level passed: scan shift through all 8 chains,
control outputs known after reset, SLVT 0.7%, utilization 59.79% on the
plan's basis, idle ratio 2.95% (own check), gate_idle 12 of 12, every clock
gate's SE on scan_en (317 gates), the power targets above, the spare mix
in 32 of 32 clusters, and the pin check (669 south pins at 1.3's layer,
shape and x, 24 north pins in order, north edge 9.72 um lower).

Not done here: the views of 3.0 (run 039), and a clean-clone build (run
039). The equivalence job of the project's own (``make RELEASE=3_0
equiv``) was not run, since it ends inconclusive on the doubly gated
netlist of 1.3, which 3.0 shares; sign-off's ``rtl`` and ``equiv`` checks
pass.

===============================================
027 Testbenches at the clock periods of the run
===============================================

Release 2.0 is a faster grade of release 1.2 with the same function:
clk_core at 1.000 ns, clk_mc at 0.900 ns and scan_clk at 10.0 ns, with the
10:9 clock ratio and the throughput goal of 1,000 beats per kcycle kept.
The testbench of release 1.2 read clk_core from ``+period_ns`` and held
clk_mc at 1.0 ns, so its sign-off at 2.0 failed the bench's clock item
(``fail clock/clk_mc: period_ns is 0.9; the runs applied 1.0 ns``). The
bench patch of release 2.0 (``eco/release_2_0/01_clock_periods_bench.patch``)
takes every period from the run, and the own checks take the level's bench
files and periods. The figures of sections 1 to 4 and 7 come from commit
6be144c with the files of this record in the working tree, built in a
private folder (``BUILD=build/h_bench20/ananke_rbs``), from::

  make BUILD=build/h_bench20/ananke_rbs RELEASE=1_2 sources
  make BUILD=build/h_bench20/ananke_rbs RELEASE=2_0 sources      # 6 patches applied
  signoff run CONFIG --only lock,design,bench,coverage,mutants -j 4 --out DIR

The configurations include the locked limits of the level and the shared
part, with the design description of the private copy. The latency probe
of section 5 was added to the bench patch afterwards. It is a new file
that no design description names, so the sign-off figures stand. The
figures of sections 5 and 6 and the irq_error parts of section 4 come from
commit eba5a3b with the files of this record in the working tree, built in
``BUILD=build/h_lat20/ananke_rbs`` with ``LEVEL_BUILD=build/h_lat20/lvl``.

Once the patch, the rules and the cases were committed, the official
targets were run again in the project folder at commit 51f750c, on the
copy ``build/ananke_rbs/release_2_0/src`` with its six patches::

  make RELEASE=2_0 sources synth latency_probe period_cases irq_cases gate_idle bench
  make RELEASE=1_2 irq_cases

Synthesis gave the same netlist as run 028 (SHA-256 eb412bab...5a59), so
no layout stage ran again. The results equal those below: the probe's
worst first tile 9 cycles over 56 tiles of 10 fetches, both bad cases
failing as expected (first tile 11 cycles with 10 fetches late, and 952
beats per kcycle against the goal), 12 of 12 irq_error parts at each
level, gate_idle 12 of 12, and lock 2 of 2, design 14 of 14, bench 17 of
17, coverage 3 of 3 and mutants 2 of 2 items of ``ananke_rbs_2_0``, with
1,000 beats per kcycle and the survivor of run 012.

1 Bench patch
=============

Every bench reads ``+clk_core_period_ns``, ``+clk_mc_period_ns`` and
``+scan_clk_period_ns`` where it drives that clock. clk_core falls back to
``+period_ns`` and then to 1.111 ns, clk_mc to 1.0 ns and scan_clk to
10.0 ns. The main bench holds scan_clk at 0 and reads no scan period. The
figures that a bench derives from a period are given in the following
table, with Tc and Tm the clk_core and clk_mc periods of the run.

=================================  ===========================  ================================
Figure                             Bench of release 1.2         Patched bench
=================================  ===========================  ================================
clk_mc of the main bench           1.0 ns always                Tm, split at whole ps
Latency bound on AR j after t0     (13 + 2j) Tc + 6 x 1.0 ns    (13 + 2j) Tc + 6 Tm
Long-latency rate expected         71.1 / (L x 1.0 + 18.0)      64 Tc / (L Tm + 10 Tc + 7 Tm)
Workload rate required             1,000                        1,000, or 1,000 Tc / Tm when
                                                                clk_mc is the slower clock
Reset pulse                        8 Tc                         8 Tc, unchanged
Reset sweep over a beat crossing   steps of 0.26 ns             steps of 0.26 Tc / 1.111 ns
Edge guard of the reset pins       1.0 ns clk_mc period         Tm
Four-state bench clocks            1.111 and 1.0 ns             Tc and Tm
Scan bench clocks                  10.0, 1.111 and 1.0 ns       the three periods of the run
=================================  ===========================  ================================

The workload requirement follows clk_mc because the controller returns at
most one beat per clk_mc cycle. At both grades it stays 1,000, and with a
slower clk_mc the run passes and the sign-off goal judges the figure
(section 5). The delays left in ns are the 0.3 ns start of clk_mc, the
20 ps edge guard and its 50 ps step, and the watchdog of 200,000 ns, which
is above the longest run at either grade (merge, 127,806 cycles at 1.x and
130,048 at 2.0). irq_probe_tb, gate_idle_tb and power_trace_tb drive no
clock and needed no change. The patch also adds latency_probe_tb, a wrapper
of the main bench (section 5).

2 Held AR across a minimum reset
================================

reset_core ends with the case of design review row R19. Two bursts of a
four-burst tile are at the controller, whose latency is 60 clk_mc cycles,
and the third is presented on AR and held by ``axi_arready`` for 200 clk_mc
cycles. A clk_core reset of 8 cycles falls in the hold, with a FETCH of
another four-burst tile on ``req_data`` through it. The part requires the
FETCH to be accepted at the fourth edge after the release, the first that
section 11.2 of the Ananke-RBS interface specification allows, and exactly
the new FETCH's 4 ARs and 8 beats after the reset, its first burst with
beat 0 and 1 in order, while the reference model checks data and record.
The discard count must therefore hold the two outstanding bursts and the
presented AR. The run printed at both grades::

  reset_core: AR held 200 clk_mc cycles across the reset, 8 beats after it

A copy of the RTL that loads the count without the presented AR
(``discard_count <= outstanding_next``) failed the part alone at both
grades, in a local copy of the bench that starts reset_core at this part::

  BENCH FAIL at 1259.319 ns: wrong data: slot 0 tile c9 beat 0 streams 00000010     (1.x)
  BENCH FAIL at 1132.500 ns: wrong data: slot 0 tile c9 beat 0 streams 00000010     (2.0)

3 Release 1.2 at the clocks of 1.x
==================================

The unpatched bench ran on the copy of release 1.2 and the patched bench
on the same RTL with the design description of 1.2, so both ran at the
periods of 1.x. The results are given in the following table.

=====================================  ==================  ==================
Item                                   Bench of 1.2        Patched bench
=====================================  ==================  ==================
design                                 14 of 14            14 of 14
bench                                  17 of 17            17 of 17
coverage, lines and branches           100%, 100%          100%, 100%
mutants, all and control               29 of 30, 20 of 20  29 of 30, 20 of 20
surviving mutant                       u_issue.ar_empty    u_issue.ar_empty
                                       (run 012)           (run 012)
workload, beats per kcycle             1000                1000
row hits                               78%                 78%
workload window                        1575 to 10675 ns    1575 to 10675 ns
long_latency, beats per kcycle         351                 351
reset_core cycles                      14142               14454
gate_idle                              12 of 12            12 of 12
=====================================  ==================  ==================

Every item of the five checks, every FIGURE line of eleven runs and every
other line of their logs are the same, apart from the new ``clocks:``
line, the file paths and the simulator's speed. reset_core differs only
after its last common line: the new part adds 312 cycles and 8 beats. Its
gate_idle count rose from 2147 to 2175 clk_core idle checks. The
configurations were ``build/h_bench20/cfg/base12.toml`` and ``pat12.toml``,
and each run took about 3.5 minutes.

4 Release 1.2 at the clocks of 2.0
==================================

The copy of release 2.0 holds the RTL of 1.2, the patched bench and the
constraints patch. Its design description gives every run
``+clk_core_period_ns=1.0 +clk_mc_period_ns=0.9 +scan_clk_period_ns=10.0``.
The results are given in the following table.

=====================================  ======================================
Item                                   Result at 2.0
=====================================  ======================================
design, bench                          14 of 14, 17 of 17
coverage, lines and branches           100%, 100%
mutants, all and control               29 of 30, 20 of 20, the same survivor
workload, beats per kcycle             1000 (goal passed)
row hits, window                       78%, 1418 to 9609 ns
long_latency, beats per kcycle         353
first AR of the latency run            14.65 to 15.45 clk_core cycles after
                                       t0, bound 18.4
gate_idle                              12 of 12, 465 reopen checks
gate_idle bad RTL cases                5 of 5 as expected
irq_error parts, probe wrapper         12 of 12 pass, 4 probes exercised
scan_shift, routed 1.2 netlist         8 chains of 8
four_state, RTL and routed netlist     0 unknown outputs
idle ratio, routed 1.2 netlist         4.01% (4.32% at 1.x)
=====================================  ======================================

The gate-level checks used the routed netlist of release 1.2
(``build/ananke_rbs/release_1_2/final.v``, with its DEF and SPEF), which has
the function of 2.0, since no layout of 2.0 exists yet. Each log shows the
periods, for example ``clocks: scan_clk 10.000 ns, clk_core 1.000 ns,
clk_mc 0.900 ns``. The commands were::

  signoff run build/h_bench20/cfg/rel20.toml --only lock,design,bench,coverage,mutants,goals -j 4 --out build/h_bench20/so_rel20
  make BUILD=build/h_bench20/ananke_rbs RELEASE=2_0 LEVEL_BUILD=build/h_bench20/own20 \
    NETLIST=build/ananke_rbs/release_1_2/final.v DEF=build/ananke_rbs/release_1_2/final.def \
    SPEF=build/ananke_rbs/release_1_2/final.spef gate_idle scan_shift four_state idle_ratio
  python3 tests/cases/gate_idle_cases.py --rtl RTL_OF_THE_2_0_COPY \
    --make 'make --no-print-directory BUILD=build/h_bench20/ananke_rbs RELEASE=2_0 LEVEL_BUILD=build/h_bench20/gatecases20' \
    --work build/h_bench20/gatecases20/cases --record build/h_bench20/gate_idle_cases_2_0.txt

The goals check gave ERROR on ``die_area_um2``, which no check of that run
measures. The irq_error parts ran under irq_probe_tb from
``make BUILD=build/h_lat20/ananke_rbs LEVEL_BUILD=build/h_lat20/irq20
RELEASE=2_0 irq_cases``, which now gives every part the three plusargs of
the level (``every part run with +clk_core_period_ns=1.0
+clk_mc_period_ns=0.9 +scan_clk_period_ns=10.0``, and ``clocks: clk_core
1.000 ns, clk_mc 0.900 ns`` in each log). Release 2.0 has the twelve parts
of 1.2, and each of the four probes saw its error beat once. At
RELEASE=1_1 and 1_2 the plusargs are left out, so the command is the same
as before, and ``make RELEASE=1_2 irq_cases`` printed the same lines and
wrote the same twelve logs as before the change (12 of 12 pass).

5 First-tile latency probe
==========================

The Ananke-RBS interface specification, section 10.1, states the latency at
the window. Without contention, the first tile of a FETCH is in the window
within 10 clk_core cycles of acceptance, and each later tile one cycle after
the one before. The sign-off bench may watch the ports only, so it sees
this bound through the first AR alone, whose bound of 13 clk_core and 6
clk_mc cycles this RTL meets with about two clk_core cycles and one clk_mc
cycle to spare. The bench patch therefore adds ``tb/latency_probe_tb.sv``,
a wrapper that instantiates the bench as ``bench``, as irq_probe_tb does,
and reads the window inside ``bench.dut``. No design description names it,
so the sign-off never runs it.

The probe expands the bitmap of every FETCH accepted at edge t0 into its
tiles in the order of the footprint. A tile enters the window at the edge
where the window's insert stage completes, either by allocating a free
entry, which is valid with the tile's {slot, tile} after that edge, or by
merging its stream into a waiting entry of the same {slot, tile}. Both
count as entry, as in the pipeline table of the Ananke-RBS design plan
(t0 + 9, entry written or merged). Tiles are matched to the fetches of
their stream in order, and a tile out of order or without a pending FETCH
fails the run. Tile k must enter by t0 + 10 + k, counted in clk_core edges
at any period.

A FETCH is checked only without contention. It must find the intake, the
queues, the footprint, the size table and the window's insert stage empty
at t0, with a free window entry for each of its tiles, and no other packet
may be accepted until its last tile has entered. A later packet counts too,
because a decoded SIZE stops the lookups of earlier tiles. Every FETCH of
the latency run meets these conditions. A late tile fails the run through
the bench's failure count, with one line per FETCH, and the probe fails the
run with ``$error`` when it checked no tile or when a checked tile never
entered. It prints one summary line.

``make RELEASE=2_0 latency_probe`` (flow/period_cases.mk) runs the latency
run under the probe on the level's RTL at its periods. It passes only on
BENCH PASS with the summary line and no failure, and printed on the copy of
release 2.0::

  clocks: clk_core 1.000 ns, clk_mc 0.900 ns
  PROBE latency: worst first tile 9 cycles after acceptance (bound 10), 56 tiles of 10 fetches checked (0 merged), 0 late, 0 fetches under contention not checked
  latency_probe: passes, worst first tile 9 cycles after acceptance

At RELEASE=1_2, whose sources have no probe, the target stops with
``latency_probe: RELEASE=1_2 has no .../tb/latency_probe_tb.sv``. On the
RTL of the two-stage copy of section 6 (``RTL_FILES`` given on the command
line) it failed with exit 2 and ``latency_probe: fails (exit 1)``.

The probe also ran under every run of the bench at the clocks of 2.0.
The results are given in the following table.

============  =======  =====  ==========  ===========  ======================
Run           Fetches  Tiles  Fetches     Worst first  Result
              checked         contended   tile
============  =======  =====  ==========  ===========  ======================
latency       10       56     0           9            pass
irq_error     10       13     0           9            pass
axi_error     10       13     61          9            pass
long_latency  3        6      24          9            pass
reset_core    114      153    170         9            pass
reset_mc      104      111    124         9            pass
reset_both    102      124    580         9            pass
merge         36       36     13,584      9            pass
workload      0        0      119         none         fails, no tile checked
size_config   0        0      23          none         fails, no tile checked
backpressure  0        0      137         none         fails, no tile checked
random_mix    0        0      542         none         fails, no tile checked
idle          0        0      0           none         fails, no tile checked
============  =======  =====  ==========  ===========  ======================

Each of these runs printed BENCH PASS and no failure of the probe's tile
matching, including the reset runs, where a clk_core reset clears the
pending fetches. No checked tile entered by a merge, so that branch is
matched but not held to the bound by any run. In the merge run, a copy of
the probe with an extra counter found 2,554 tiles that entered by merge,
each matched to its FETCH in order. The last five rows show the check of
an empty result, because every FETCH of those runs meets contention or
none is sent.

6 Bad cases of the periods
==========================

``make RELEASE=2_0 period_cases`` runs two cases on the copy of the level,
reports the sign-off bench's latency run on the first case's copy, and
fails unless both cases fail as follows. The first case is
``tests/cases/period_case_intake_stages.patch``, now with two more FETCH
registers between the decode and the queue (``EXTRA_STAGES = 2``), so the
first tile enters the window at t0 + 11. This is the case of row R21 of
the design review, a copy with a first-tile latency of 11 cycles. On this
RTL, whose first tile enters at t0 + 9, that takes two added stages, not
one. The probe must fail on the copy with a worst first tile of 11 cycles
(``PERIOD_FIRST_TILE``), and its first failure must be a late tile. The
second case sets clk_mc to 1.05 ns with clk_core at 1.000 ns and runs
``signoff run --only design,bench,goals``: the bench passes, the workload
gives 952 beats per kcycle (8,192 beats in 8,601 cycles) and the goal item
fails. The target wrote ``tests/cases/period_cases_release_2_0.txt`` in
44 s::

  PROBE latency: worst first tile 11 cycles after acceptance (bound 10), 56 tiles of 10 fetches checked (0 merged), 56 late, 0 fetches under contention not checked
  BENCH FAIL at 632.500 ns: latency probe: tile 0 (22, allocated) of the FETCH of stream 0 entered 11 cycles after acceptance, bound 10
  latency_probe: fails as expected, first tile 11 cycles after acceptance, 10 fetches late (exit 1)
  latency_port: the sign-off bench passes this copy (exit 0), first AR 16.65 to 17.35 clk_core cycles after acceptance, first tile 11 cycles
  slow_mc: fails as expected, 952 beats per kcycle against the goal of 1000 (exit 1)
  both cases fail as expected

The sign-off bench, which may watch the ports only, cannot see a
first-tile latency of 11 cycles on this RTL. The AR bound allows for a
first tile at t0 + 10 and one cycle each for select, issue and the AR FIFO
write, while this RTL issues and writes the AR FIFO at the same edge, so a
first tile at t0 + 11 still reaches the FIFO at t0 + 13. The clk_mc part
then leaves about one more clk_mc cycle, and the copy's first AR comes at
most 17.35 clk_core cycles after t0, inside the bound of 18.4. The probe,
an own check that reads the window, sees the late tile and fails. The
target reports the port result and judges nothing by it, but a port run
that gives no verdict fails the target.

With a case made good the target failed (exit 2)::

  PERIOD_RTL_PATCH= (unchanged RTL)          latency_probe: the probe passed, worst first tile 9 cycles, a failure at 11 cycles was expected
  PERIOD_RTL_PATCH=<copy with one stage>     latency_probe: the probe passed, worst first tile 10 cycles, a failure at 11 cycles was expected
  PERIOD_RTL_PATCH=<copy with four stages>   latency_probe: the probe failed, worst first tile 13 cycles, 11 cycles expected (exit 1)
  PERIOD_SLOW_MC=0.9                         slow_mc: workload at 1000 beats per kcycle, below 1000 expected

The copy with one stage is the boundary: its first tile enters at t0 + 10,
inside the bound, and the probe passes. The one- and four-stage patches
were the committed patch with ``EXTRA_STAGES`` changed, kept in the
private folder, and each of those runs wrote its record there
(``PERIOD_RECORD``). The slow_mc line is from the first form of the target,
whose slow_mc part is unchanged.

Copies with 0 to 4 added stages gave the results of the following table at
the clocks of 2.0. The probe and the patched bench ran at 1.000 and
0.900 ns. The bench of release 1.2 ran with the sign-off's
``+period_ns=1.0`` and holds clk_mc at 1.0 ns, and its first AR came 15.30
to 19.30 cycles after t0, one cycle later for each stage.

======  ==========  ==============  =================  ============  ============
Stages  First tile  Probe           First AR, cycles   Patched       Bench of
        in window                   after t0, patched  bench         1.2 at 2.0
                                    bench              (bound 18.4)  (bound 19.0)
======  ==========  ==============  =================  ============  ============
0       t0 + 9      pass            14.65 to 15.45     pass          pass
1       t0 + 10     pass            15.65 to 16.45     pass          pass
2       t0 + 11     fails, 56 late  16.65 to 17.35     pass          pass
3       t0 + 12     fails, 56 late  17.75 to 18.45     1 AR late     pass
4       t0 + 13     fails, 42 late  18.65 to 19.45     20 ARs late   8 ARs late
======  ==========  ==============  =================  ============  ============

One added stage keeps the first tile inside the bound of 10 cycles, so
every pass in its row is right. Two added stages break that bound, and both
benches pass while the probe fails on every tile, which is the gap of the
port-level check. The patched bench first fails at three stages, by one AR,
and the bench of release 1.2 at four. The probe run of the four-stage copy
stopped at the bench's limit of 20 failures, after 42 tiles of 6 fetches.
The committed case therefore holds two stages and is judged by the probe.
The bench of release 1.2 fails the four-stage copy, at the sign-off's
``+period_ns=1.0``, because it already took clk_core from the run. A bound
kept at the ns of 1.x (20.44 ns) would have passed it. On the second case
the bench of release 1.2 gave 1,000 beats per kcycle and passed the goal,
because it ran clk_mc at 1.0 ns, and only the bench's clock item failed
(``period_ns is 1.05; the runs applied 1.0 ns``).

The commands were::

  make BUILD=build/h_lat20/ananke_rbs LEVEL_BUILD=build/h_lat20/lvl RELEASE=2_0 latency_probe
  make BUILD=build/h_lat20/ananke_rbs LEVEL_BUILD=build/h_lat20/lvl RELEASE=2_0 period_cases
  make BUILD=build/h_lat20/ananke_rbs LEVEL_BUILD=build/h_lat20/lvl_one RELEASE=2_0 period_cases \
    PERIOD_RTL_PATCH=build/h_lat20/one_stage.patch PERIOD_RECORD=build/h_lat20/record_one_stage.txt

The table's runs used the simulator directly on each copy, with the file
lists of the target, ``+test=latency`` and the periods of the level.

7 Own checks and specification
==============================

flow/own_checks.mk passes ``$(SOURCES)/tb`` benches and cell models and,
where ``CLOCK_PERIODS`` is set, ``--plusargs +PORT_period_ns=...`` to
scan_shift.py, four_state.py and idle_ratio.py, which append them to every
simulation. flow/gate_check.mk reads the tests of the level's own design
description at run time, taking the ``+test=`` word of each entry, and
adds the plusargs. At the base and at release 1.2 the commands and results
are those of the rules before, as the following table shows.

=============  ===============================  ==============================
Check          Before                           After
=============  ===============================  ==============================
gate_idle      12 of 12, base and 1.2           same lines, base and 1.2
scan_shift     8, command of sim.cmd            8, same command and log
four_state     0, RTL and netlist               0, same logs
idle_ratio     4.32%, 0.5570 mW idle            4.32%, same commands and record
=============  ===============================  ==============================

At release 1.2 only the paths of the bench files differ, and each copy is
the same byte for byte as the file of tb/.

The Ananke-RBS interface specification names the two grades in section 1
and gives every period-dependent figure for both in a new table, section
10.3, while the sections keep the rules in cycles. At the clocks of 2.0 the
longest reset case, a clk_core reset alone, needs 6.8 ns (5.0 ns for the
clk_core gates, 2.7 ns for three clk_mc synchronizer edges, less 0.9 ns
for the release), so the minimum of 8 cycles stays.

8 Not run
=========

No routed layout of release 2.0 exists (run 028 placed a trial), so no
sign-off check beyond the bench, coverage, mutants and the throughput goal
ran at 2.0, and the gate-level checks of section 4 used the netlist of
1.2 (run 028 repeats them on the placed netlist of 2.0).
own_checks_cases was not run at 2.0, and neither were
irq_cases_release_1_0 and keep_cases_release_1_1, which at RELEASE=2_0
would also take the level's periods and rewrite the records of 1.x. The
sign-off bench still cannot see a first tile at t0 + 11 on this RTL. Only
the probe judges the first-tile bound, and the sign-off does not run it.

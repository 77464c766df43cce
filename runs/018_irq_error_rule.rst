==============================================
018 irq_error set by error beats (release 1.1)
==============================================

From release 1.1, ``irq_error`` is also set at every clk_core edge at
which a return beat transfers with ``ret_error`` = 1. It is still cleared
by a CONFIG and by a clk_core reset, and a set wins over a CONFIG's clear
at the same edge. The RTL change (``rbs_intake.v``, ``ananke_rbs.v`` and
``rbs_clocking.v``) moves the register from the intake gate to the
ungated branch of clk_core, with the error beat as a second set term. This
run brings the reference model, the testbench and the documents to the new
rule, and shows that the new cases fail on the RTL of release 1.0
(commit 7785f27). Nothing was synthesized or laid out.

1 Model and testbench
=====================

The bench of release 1.0 failed on the new RTL in two runs, because its
model knew only packets as causes::

  fail run/test=reset_mc: BENCH FAIL at 1028.231 ns: irq_error went to 1 with no packet to cause it
  fail run/test=axi_error: BENCH FAIL at 688.265 ns: irq_error went to 1 with no packet to cause it

A packet acts on the flag at its decode edge, which is t0 + 1 unless the
input stalls, and the stall is not visible at the ports. An error beat
acts at the edge of its transfer, which the ports show exactly. The model
therefore keeps, edge by edge, every count of decoded reserved and CONFIG
packets that the flag's trace allows, and requires the flag to be 1 in the
cycle after every error beat. When traffic has drained, every packet must
have been decoded. The reset monitor now requires ``irq_error`` low from
C1 + 1, as ``req_ready`` and ``ret_valid``.

The sign-off bench allows twelve runs and already has twelve, so the six
cases are parts of the ``axi_error`` run, each printed as ``irq part
NAME``. ``+test=irq_error`` runs them alone after the power-up reset, and
``+irq_part=NAME`` picks one. The sign-off bench may not reach inside
``dut``, so the probes stand in a wrapper, ``tb/irq_probe_tb.sv``, which
reads the intake enable and the CONFIG decode at the armed error beat. The
parts are given in the following table.

================  ==========================================================
Part              Sequence and check
================  ==========================================================
irq_beat          error beats (AXI response) with ``ret_ready`` high, flag
                  1 in the cycle after the first
irq_beat_asleep   error beat (``axi_rlast``) held on ``ret_ready``, let go
                  alone 20 cycles later with no request pending, flag 1
                  after it, intake enable 0 at its edge (wrapper)
irq_config_beat   flag set by a reserved packet, error beat held, then
                  ``ret_ready`` raised by the CONFIG's transfer, so the
                  beat leaves at the CONFIG's decode edge, flag stays 1,
                  CONFIG decoded at that edge (wrapper)
irq_config_clear  flag set by error beats, CONFIG with no beat, flag 0 in
                  the cycle after its decode edge
irq_reset_core    flag set by a reserved packet, intake asleep, clk_core
                  reset, flag 0 from C1 + 1 and after the release
irq_reset_mc      four bursts at the controller cut by a clk_mc reset,
                  flag set by the cut's error beats
================  ==========================================================

2 Release 1.0
=============

``make irq_cases_release_1_0`` copies the RTL files of design.json from
commit 7785f27 into its work folder, builds the bench with the wrapper in
the simulator and runs irq_beat, irq_beat_asleep, irq_config_beat and
irq_reset_mc, which expect the flag set. It passes only if each of them fails after its start, with its probe
taken, and prints the first failing message of each. Its output, also kept
in ``tests/cases/irq_cases_release_1_0.txt``::

  rtl from commit 7785f27, 4 parts, each expected to fail
  irq_beat          fails as expected: BENCH FAIL at 119.433 ns: irq_beat: irq_error is 0 in the cycle after an error beat
  irq_beat_asleep   fails as expected: BENCH FAIL at 143.875 ns: irq_error is 0 in the cycle after an error beat
  irq_config_beat   fails as expected: BENCH FAIL at 139.431 ns: irq_error is 0 in the cycle after an error beat, with a CONFIG pending at that edge
  irq_reset_mc      fails as expected: BENCH FAIL at 110.545 ns: irq_error is 0 in the cycle after an error beat
  4 of 4 parts as expected

On 1.0 the probes read the intake enable low at the beat of
irq_beat_asleep and a CONFIG decoded at the beat of irq_config_beat, so
both failures are the rule's. Run
against the work tree (``IRQ_RELEASE=``), the target failed as it must::

  rtl from the work tree, 4 parts, each expected to fail
  irq_beat          PASSES, a failure was expected
  ...
  0 of 4 parts as expected
  make: *** [flow/irq_cases.mk:31: irq_cases_release_1_0] Error 1

``make irq_cases`` runs all six parts and requires each to pass with its
probe taken. On 1.0 (``IRQ_COMMIT=7785f27``) it failed all six.
irq_config_clear fails there because its flag is set by error beats, and
irq_reset_core on the reset timing::

  irq_config_clear  fails: BENCH FAIL at 119.433 ns: irq_error is 0 in the cycle after an error beat
  irq_reset_core    fails: BENCH FAIL at 158.318 ns: irq_error high during the clk_core reset

Two copies of the new RTL were run with ``tests/cases/irq_cases.py
--replace`` under ``build/h_bench/irq``. With ``irq_error`` back on the
intake gate (``always @(posedge clk)``), irq_beat, irq_beat_asleep,
irq_config_clear and irq_reset_core failed and the other two passed. This
is the case R17 of the Ananke-RBS design review. With the intake enable
held at 1, irq_beat_asleep ended as ``not exercised (PROBE
irq_beat_asleep: 1 error beats probed, 0 with the intake gate enable
low)``.

3 Results on the new RTL
========================

The sign-off run with ``--only lock,design,bench,coverage,mutants -j 4``
took 3 minutes 17 seconds, with its report in ``build/h_bench/so``::

  PASS  coverage     3 of 3 items passed, 80 s
  PASS  bench        17 of 17 items passed, 81 s
  PASS  mutants      2 of 2 items passed, 194 s
          note: survivor 1 (all): rtl/rbs_issue.v:59: u_issue.read_pointer[1] stuck at 0 in 'write_pointer == read_pointer', in the logic of u_issue.ar_empty (Yosys's $eq, pin B, bit 1 of 4)
  SIGNOFF PARTIAL ananke_rbs (not signed off): 5 passed; not run: gatesim, size, ...

Three mutants of the draw fall in the new logic, and each was caught: the
error beat stuck at 1 (idle run), ``ret_ready`` inverted in the error beat
term (axi_error) and ``irq_error`` stuck at 0 (size_config). The figures
are compared with run 012 in the following table.

==================================  =================  ===============================
Figure                              Run 012            Run 018
==================================  =================  ===============================
Bench runs passing                  12 of 12           12 of 12
General draw caught by sign-off     29 of 30 (96.7%)   29 of 30 (96.7%)
Control draw caught by sign-off     20 of 20           20 of 20
Lines covered                       418 of 418         418 of 418
Branches covered                    199 of 199         199 of 199
Gate check on the RTL               12 of 12 runs      12 of 12 runs
axi_error idle checks (core, mc)    96, 123            575, 744
irq_error parts on the RTL          none               6 of 6 pass, probes taken
irq_error set parts failing on 1.0  none               4 of 4
==================================  =================  ===============================

``make gate_idle`` passed in 10 seconds with 448 reopen checks and ended
``12 passed, 0 failed``. ``tests/cases/gate_idle_cases.py`` was run with
its work folder and record under ``build/h_bench`` and ended ``5 of 5 cases
as expected``.

4 Commands
==========

The commands were run from the project's root::

  signoff run signoff/ananke_rbs.toml --only lock,design,bench,coverage,mutants -j 4 --out build/h_bench/so
  make gate_idle GATE_WORK=build/h_bench/gate_idle
  make irq_cases IRQ_WORK=build/h_bench/irq
  make irq_cases_release_1_0 IRQ_WORK=build/h_bench/irq
  make irq_cases_release_1_0 IRQ_WORK=build/h_bench/irq IRQ_RELEASE= IRQ_RECORD=build/h_bench/irq/release_check_on_work_tree.txt
  make irq_cases IRQ_WORK=build/h_bench/irq IRQ_COMMIT=7785f27

The bench of release 1.0 on the new RTL was run as ``signoff run ...
--only lock,design,bench -j 4 --out build/h_bench/so_base`` before the
testbench was changed.

5 Open items
============

The six parts run in the simulator under the wrapper, and in the sign-off
bench (Verilator) inside the axi_error run without the probes. They were
not run one by one in Verilator on release 1.0. Synthesis, equivalence,
gate-level simulation and the layout checks were not run on the new RTL,
and the idle ratio was not measured again. The integration notes and the
recorded counts of ``tests/cases/gate_idle_cases.txt`` still describe
release 1.0, and the run table has no row for this run.

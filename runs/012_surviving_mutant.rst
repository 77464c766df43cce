=========================================
012 Surviving mutant of the AR empty test
=========================================

The mutation check of the whole sign-off run (run 010) caught 29 of the 30
mutants of the general draw. It names the survivor as follows::

  survivor 1 (all): rtl/rbs_issue.v:59: u_issue.read_pointer[1] stuck at 0 in 'write_pointer == read_pointer', in the logic of u_issue.ar_empty (Yosys's $eq, pin B, bit 1 of 4)

With this mutant, ``ar_empty`` in the issue unit compares ``write_pointer``
with ``{read_pointer[3:2], 1'b0, read_pointer[0]}``. This run adds a check
of the project's own on the RTL that catches it. The RTL and the sign-off
bench are unchanged.

1 Effect of the mutant
======================

``ar_empty`` drives only the ``busy`` output of the issue unit. That output
joins ``window_busy`` in ``window_region_busy``, which sets the
``window_enable`` register. The register gates the clock of the window
region (the window and the issue unit) and qualifies ``st_ready`` through
the window's ``awake`` input.

The mutant differs from the original only while bit 1 of the synchronized
read pointer is 1. It then reads not empty where the FIFO is empty (pointers
2, 3, 6, 7, 10, 11, 14 or 15) and holds the window gate open. The opposite
error would need the write pointer 2 behind the read pointer, which a FIFO of
8 entries never reaches. The only effect is therefore extra clock edges in the
window region while the block is idle.

On such an edge the window holds no valid entry, no insert and no pick, and
every register of the region keeps its value. The ``st_ready`` difference
never reaches a transfer, because ``window_enable`` is also set by
``st_valid`` and ``size_table_busy`` of the cycle before. At the start of a
reset the open gate lets the region take the reset one edge early, and a
pulse of at least 8 clk_core cycles (Ananke-RBS interface specification,
section 11.1) brings both designs to the same state by the release.

2 Why the sign-off bench cannot see it
======================================

The twelve bench runs were repeated with the original RTL and with a copy
that carries the mutant, each with a signature of every change of every
output port. The signatures agreed in all twelve runs. These builds were
scratch work under ``build/h_mutant/experiment`` and are not part of the
project. The sign-off bench judges the ports only, may not reach inside
``dut``, and runs each mutant as a flattened netlist, so a clock-gate enable
is out of its reach. The new check therefore stands beside the sign-off
bench and not in it.

3 Gate check
============

``make gate_idle`` runs ``tb/gate_idle_tb.sv`` on the RTL with the
simulator, once for each of the twelve bench runs, in ``build/gate_idle``.
The wrapper instantiates the sign-off testbench unchanged as ``bench``, as
the power trace harness does, and reads the five enable registers of
``bench.dut.u_clocking`` and the AR write pointer of ``bench.dut.u_issue``.

The check rests on the Ananke-RBS design plan. In section 6.3 each region's
enable register is set from the region's busy signal, its wake causes and
the reset hold, and the gate follows it one edge later. Section 4 limits
idle power to 15% of full load and counts on every gate being closed at
idle. The rules of the check are given in the following table.

=================  =================================================  ======================================
Rule               When                                               Requirement
=================  =================================================  ======================================
Quiet              Both resets released for more than 6 edges,        Starts the two counts below
                   ``req_valid``, ``req_ready``, ``ret_valid``,
                   ``axi_arvalid`` and ``axi_rvalid`` low, no
                   packet queued by the bench, nothing owed by the
                   reference model, no read held by the memory model
Core gates closed  12 or more quiet clk_core cycles                   intake, size_table, window and return
                                                                      enables 0
AXI gate closed    8 or more quiet clk_mc cycles                      ``axi_enable`` 0
Intake reopens     ``req_valid`` high at a clk_core edge with all     ``intake_enable`` 1 at the next edge
                   four core enables 0
=================  =================================================  ======================================

The bounds leave time for work still inside the block to drain after the
ports fall quiet. On the RTL a gate was seen open at most 6 clk_core cycles
and 2 clk_mc cycles into a quiet stretch. A run passes with exit 0, BENCH
PASS, its summary line, no failed check and at least one idle check on each
clock. A run without its summary line counts as not run and fails, and so
does a set of runs in which the block never wakes from idle.

4 Results
=========

The check gave the counts of the following table on the RTL. The last two
columns give the idle checks taken with bit 1 of the AR write pointer set,
and the checks that failed on a copy of the RTL with the mutant.

==============  ===============  =============  =============  ===============  ===============
Bench run       clk_core checks  clk_mc checks  Reopen checks  Pointer bit 1    Mutant failures
==============  ===============  =============  =============  ===============  ===============
workload        95               121            2              68               68
idle            2,137            2,380          0              0                0
merge           5,587            7,473          199            2,628            2,628
size_config     361              484            14             232              232
reset_core      2,147            2,830          66             112              112
reset_mc        1,920            2,546          62             420              420
reset_both      1,661            2,216          64             1,468            1,468
latency         6,107            6,856          11             4,768            4,768
axi_error       96               123            2              96               96
backpressure    208              272            6              124              124
long_latency    1,139            1,299          5              1,052            1,052
random_mix      164              204            3              108              108
==============  ===============  =============  =============  ===============  ===============

Every idle check with pointer bit 1 set failed on the mutant, and no other.
The idle run passes on the mutant because its AR pointers never leave 0.
Report lines on the RTL::

  latency       6107 clk_core and 6856 clk_mc idle checks, 11 reopen checks, pass
  gate_idle: 434 reopen checks in all, 10 s
  12 passed, 0 failed

Report lines on the mutant::

  latency       6107 clk_core and 6856 clk_mc idle checks, 5 reopen checks, 4768 checks failed
    GATE FAIL at 2034.797 ns: clock gate of window open after 12 quiet clk_core cycles (AR pointers 14)
  idle          2137 clk_core and 2380 clk_mc idle checks, 0 reopen checks, pass
  1 passed, 11 failed

``make gate_idle_cases`` changes one line in a copy of the RTL under
``build/gate_idle/cases`` and runs the check on it, as listed in the
following table. All five cases ended as expected, and their output is kept
in ``tests/cases/gate_idle_cases.txt``.

=================  ==============================================  ==================================
Case               Change to the copy                              Result
=================  ==============================================  ==================================
unchanged          none                                            12 passed
ar_empty_bit1      the survivor in ``rbs_issue.v``                 11 runs fail, window gate open
intake_wake_late   ``req_valid`` taken out of ``intake_enable``    11 runs fail, intake not reopened
axi_enable_held    ``axi_enable`` holds itself                     12 runs fail, axi gate open
issue_unparsable   ``endmodule`` removed from ``rbs_issue.v``      12 runs did not run
=================  ==============================================  ==================================

Of the late intake wake, the sign-off bench sees only the later acceptance
in the latency run. The gate check names it in every run that sends a
packet.

5 Sign-off figure
=================

The sign-off figure stays 29 of 30 (96.7%, at least 85% required), and the
mutants check still names the survivor in its note. The new check is not
part of the sign-off, so it cannot change that figure. The following table
compares run 010 with this run.

==================================  =================  ===========================
Figure                              Run 010            Run 012
==================================  =================  ===========================
General draw caught by sign-off     29 of 30 (96.7%)   29 of 30 (96.7%)
Control draw caught by sign-off     20 of 20           20 of 20
Lines covered                       418 of 418         418 of 418
Branches covered                    199 of 199         199 of 199
Gate check on the RTL               none               12 of 12 runs pass
Survivor caught by an own check     no                 yes, 11 of 12 runs fail
==================================  =================  ===========================

The sign-off run with ``--only lock,design,bench,coverage,mutants -j 4``
took 3 minutes 4 seconds, with its report in ``build/gate_idle/signoff``.
Report lines, followed by the two items of the mutants check in its
``report.json``::

  PASS  bench        17 of 17 items passed, 87 s
  PASS  coverage     3 of 3 items passed, 87 s
  PASS  mutants      2 of 2 items passed, 181 s
          note: survivor 1 (all): rtl/rbs_issue.v:59: u_issue.read_pointer[1] stuck at 0 in 'write_pointer == read_pointer', in the logic of u_issue.ar_empty (Yosys's $eq, pin B, bit 1 of 4)
  SIGNOFF PARTIAL ananke_rbs (not signed off): 5 passed; not run: gatesim, size, ...

  all      96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
  control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

``make gate_idle`` took 11 seconds and ``make gate_idle_cases`` 39 seconds.

6 Open items
============

The check runs on the RTL only. It reads the enables through the RTL
hierarchy, which the flat netlist does not have, and the netlist's idle
power is judged by the idle ratio check. The check is not yet run by ``make
check`` or ``make own_checks``.

The wrapper was also built with Verilator in ``build/gate_idle/verilator``,
outside the make target. There the RTL passed all twelve runs and the mutant
failed 9 of them. The AR pointers of the axi_error and long_latency runs
never rest with bit 1 set in that simulator, so those runs do not reach the
mutant.

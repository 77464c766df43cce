=======================================================
040 Release 4.0 sources, bench and function checks
=======================================================

Release 4.0 is release 1.3 with the credit loop doubled: a read-data FIFO
of 128 beats in four fakeregfile_128x64 register files, 128 beats (64
bursts) of credit and 64 in-flight records (Ananke-RBS design plan,
section 15; Ananke-RBS interface specification, sections 8, 10 and 11).
Its sources are those of release 1.3, the released bench patch of release
2.0 and the three patches of ``eco/release_4_0``, seven in all, applied by
``make RELEASE=4_0 sources`` to ``build/ananke_rbs/release_4_0/src``. The
official figures of this record come from the project folder at commit
731e192 (the same sources as at 4a14df6), made with::

  make RELEASE=4_0 bench                  # lock, design, bench, coverage, mutants
  make RELEASE=4_0 gate_idle latency_probe leaf_gate_banks

The bench patch and its fault cases were first run on a private copy
(``BUILD=build/h_bench40/ananke_rbs``) with the same sources.

1 RTL patch
===========

Only the counts that the loop's depth bounds gain a bit, as the following
table gives. Every other width stays that of release 1.3 (design review
R31): the 8-entry AR crossing FIFO with its 4-bit Gray pointers and held
words, the burst and beat indices of a tile, every port (``ret_beat``
among them), the window's per-entry fields and the 35-bit record.

=============================================  ==========  ==========
Count                                          1.3 bits    4.0 bits
=============================================  ==========  ==========
Issue count, pop count, credit test            6           7
AXI outstanding and discard counts             6           7
Return cut count                               6           7
Record write and read pointers (32, 64 deep)   6           7
Error-flag index (64, 128 flags)               6           7
Read-data FIFO pointers and synchronizers      7           8
=============================================  ==========  ==========

The FIFO wrapper takes the 128x64 register file, and the records (64 x 35
bits) and the 128 error flags stay in flops. Lint of the copy with the
simulator's front end gives no width warning. Synthesis gives 31,705 cells
and 8,683 registers against 29,540 and 7,486 for release 1.3, with 408
leaf clock gates against 312: all 2,240 record registers sit behind 192
gates of 11 or 12 registers, three to a record (``make RELEASE=4_0
leaf_gate_banks``). No bank is ungated in 4.0 that 1.3 gates. The banks of
8 or more registers left without a leaf gate are the seven families of the
ungated list (port registers, skid buffer, AR output word), the late
enables of the slot table, entry bursts and open rows, and the pointer,
pending and issue-record banks on crossing exceptions or late enables,
112 banks in both releases; synthesis gives no reason per bank, so the
reasons of the last group are read from the constraints and the enables.

2 Bench patch
=============

``02_deep_fifo_bench.patch`` gives the loop's depth as one constant of the
bench (128 beats, 64 bursts of credit). The long-latency run expects the
rate of interface specification section 10.2 at 128 beats, about 718
beats per kcycle at 180 clk_mc cycles, and fails if the outstanding
bursts do not reach 64. The new run ``latency_100ns`` measures as the
workload does (8,192 consecutive beats from the 257th, ``ret_ready``
high, the window kept supplied) with the controller's latency drawn
uniformly from 95 to 105 clk_mc cycles from the AR transfer to the first
beat, and fails below 1,000 beats per kcycle. Sign-off allows twelve runs,
so ``idle`` and ``latency`` share one run (``+test=idle,latency``), the
tests following each other in one simulation. Each still runs alone by
its name, as the power scripts and the period cases run them.

The cases at the new limits are parts of released runs, each also run
alone by ``+test=loop +loop_part=NAME``. They are given in the following
table.

=====================================================  ==============  ==========================================
Case                                                   Run             Check
=====================================================  ==============  ==========================================
axi_arready low while the credits are free             long_latency    9 ARs fill the AR FIFO and output register,
                                                                       55 bursts of credit stay free; every AR
                                                                       reaches the controller once and in order
clk_mc reset alone with 64 bursts outstanding          reset_mc        exactly 128 error beats; again with the
                                                                       FIFO full and ``ret_ready`` low
clk_core reset alone with the loop full                reset_core      flush of 64 reads, of 63 and a held AR, and
                                                                       a second reset in the flush with 96 reads
                                                                       at the controller
Minimum-length resets, alone and together              reset_core,     swept over each cycle of the beat and AR
                                                       reset_mc,       crossings, loop full, from a random start
                                                       reset_both
Error beats at FIFO indices 64 to 127                  axi_error       and at 0 to 63, with the FIFO filling
Pointer wrap of the 128-beat FIFO                      backpressure    eight wraps (2,048 beats)
Backpressure filling the FIFO to 128 beats             backpressure    the fill reaches exactly 128
=====================================================  ==============  ==========================================

The minimum reset length stays 8 clk_core cycles: no step of the
derivation of design plan section 5.3 depends on the loop's depth, and the
longest case, a clk_core reset alone, needs 7.56 ns of the 8.89 ns
(interface specification, section 11.1). Simulation cannot show the
margin, since the resets of 5 to 7 cycles also pass when the
synchronizers resolve at the second edge.

3 Sign-off function checks
==========================

The function checks of ``ananke_rbs_4_0`` on its own sources are given in
the following table.

======================================  ==========================================
Check                                   Result
======================================  ==========================================
lock                                    3 of 3
design                                  14 of 14
bench                                   17 of 17 (12 runs)
coverage                                lines 100% (418 of 418), branches 100%
                                        (199 of 199)
mutants                                 28 of 30 (93.3%), control 20 of 20
workload                                1,000 beats per kcycle, 78% row hits
latency_100ns                           1,000 beats per kcycle
long_latency                            673 beats per kcycle (718 expected, the
                                        bench accepts 85% of it), 64 bursts out
gate_idle                               every run, 633 reopen checks
latency probe                           worst first tile 9 cycles (bound 10),
                                        56 tiles of 10 fetches
======================================  ==========================================

Two mutants survive. Survivor 1, ``u_issue.read_pointer[1]`` stuck in
``ar_empty``, is the survivor of run 012: it only holds the window's clock
gate open, and ``gate_idle`` fails it in 11 of 12 runs on 4.0. Survivor 15
inverts the write clock of FIFO RAM slice 0. The word is then written half
a clk_mc cycle early, and it is read only after the write pointer has
crossed, so the outputs of all twelve runs equal those of the unchanged
RTL: no bench of zero-delay simulation can see it, and none was written. It
stays listed as a weakness; timing sign-off holds the macro's write side.

4 Faulty inputs
===============

Each new check was seen to fail on a planted fault (``tests/cases``,
``bench_cases_release_4_0.txt``), as the following table gives.

======================================  ================================================
Fault                                   First failure of its part
======================================  ================================================
Release 1.3's RTL with the 4.0 bench    latency_100ns 629 beats per kcycle, 1,000
                                        expected; long_latency 351 with 32 bursts out
AR FIFO pointers widened to 5 bits      ar_hold: AR for burst 9 where burst 1 was due
Credit test at bit 5                    fifo_full: the FIFO filled to 64 beats, 128
                                        expected
No credit test                          fifo_full: 132 beats taken, 131 held
Error-flag index cut to 6 bits          error_index: ret_error without an AXI error
FIFO read pointer without its wrap bit  wrap: wrong data
Discard count cut to 6 bits             reset_core_full: a good beat the controller
                                        never returned
Cut count cut to 6 bits                 reset_mc_full: 64 bursts still owed
======================================  ================================================

5 Open
======

- The clk_mc side's outstanding and discard counts wrap at 128 reads. That
  needs a clk_core reset inside the flush of an earlier one with a
  controller that holds reads for about 300 ns or more: a private run at a
  400-cycle latency passed at 124 reads and failed at 128. Release 1.x has
  the same corner at 64 reads. The interface specification bounds the
  outstanding reads at 64, and section 11.3 does not bound the discard in
  that case; the Murphi model cannot find it, since its controller holds no
  more than the credits.
- The reset sweeps fail a bad input only at their loop-full precondition;
  two crossing faults that were tried changed nothing at the ports.
- The fault cases have no make target; they are run by hand as their
  record says.

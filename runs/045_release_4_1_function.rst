=======================================================
045 Release 4.1 sources, bench, model and fault cases
=======================================================

Release 4.1 is release 4.0 with the reads outstanding on AXI bounded at 64
after any sequence of resets (Ananke-RBS design plan, section 16;
Ananke-RBS interface specification, sections 8 and 11.3). Its sources are
those of release 4.0 with the two patches of ``eco/release_4_1``, ten
patches in all, applied by ``make RELEASE=4_1 sources`` to
``build/ananke_rbs/release_4_1/src``. The figures of this record come from
the project folder at commits 3682b91 to ce45ad5 (the same sources), made
with::

  signoff run signoff/ananke_rbs_4_1.toml --only design,bench,coverage,mutants -j 4
  make RELEASE=4_1 write_edge_probe gate_idle
  make bench_cases_4_0 bench_cases_4_1
  make -C model

The bench patch and its cases were first run on a private copy
(``BUILD=build/h_bench41/ananke_rbs``) with the same sources. The netlist
runs of the bench are those of sign-off's gatesim check in run 046.

1 RTL patch
===========

``01_ar_bound_rtl.patch`` changes the AR load condition of the axi unit
alone. A new AR loads only while the outstanding count and a presented AR
sum to at most 63, both taken from registers, and the term joins the load
condition beside ``ar_wake`` and ``mc_core_rst``::

  ar_room = (outstanding + axi_arvalid <= 63)
  ar_load = (ar_wake & ar_room & ~mc_core_rst) & (~axi_arvalid | axi_arready)

The proof that the count never passes 64 is in the design plan, section
16.2. Synthesis of the copy gives 31,614 cells and 8,683 registers (31,696
and 8,683 for release 4.0 in run 042), with no change of ports, widths or
macros.

2 Bench patch
=============

``02_ar_bound_bench.patch`` adds three checks to the bench of release 4.0
and a wrapper bench, as the following table gives.

===========================  ==================================================
Check                        What it holds
===========================  ==================================================
AXI bound, every run         the reads that the controller model holds, plus
                             one while ``axi_arvalid`` is high, are at most
                             ``AXI_READS_MAX`` (64), counted across clk_core
                             resets and cleared with the controller's port at
                             a clk_mc reset (design review R36)
reset_core_full              a second clk_core reset in the flush of a first
                             finds exactly 64 reads at the controller, and no
                             AR is presented until the first of them
                             completes (R34; release 4.0's bench expects 96)
slow_flush, in reset_core    loop full with reads held 400 clk_mc cycles, a
                             clk_core reset, the core issuing again and a
                             second reset in the flush: every tile requested
                             after it returns its own data and nothing of a
                             flushed burst leaves (R37)
write_edge_probe_tb          a check bound to every ``fakeregfile_128x64``
                             fails a run when a write edge falls on no rising
                             edge of clk_core or clk_mc, or when the write
                             inputs change between write edges
===========================  ==================================================

Sign-off refuses a bind in its main bench (``bench/inside``), so the
write-edge check stands in a wrapper bench of its own, run by
``make RELEASE=4_1 write_edge_probe`` as an own check and by sign-off as
an extra bench for coverage and mutants. Sign-off leaves an extra bench
out at a release.

3 Results on release 4.1
========================

The function checks on the sources of release 4.1 gave the figures of the
following table.

======================================  ==========================================
Check                                   Result
======================================  ==========================================
design                                  14 of 14
bench                                   17 of 17 (12 runs, about 3.5 s together)
coverage                                lines 100% (418 of 418), branches 100%
                                        (199 of 199)
mutants, main bench alone               28 of 30 (93.3%), control 20 of 20
mutants, with the extra bench           29 of 30 (96.7%), control 20 of 20
workload, latency_100ns                 1,000 and 1,000 beats per kcycle
long_latency                            673 beats per kcycle, as release 4.0
AXI bound                               64 reads at most in reset_core,
                                        reset_mc, reset_both and long_latency,
                                        62 or fewer in the other runs
reset_core_full                         64 reads at the controller in the
                                        flush, 0 ARs presented before the first
                                        completed; the second reset found 63
                                        (31 of the flush, 32 after it)
slow_flush                              the second reset found 64 reads of the
                                        first flush, 128 R beats dropped, then
                                        128 beats of 64 bursts of the new FETCH
write_edge_probe (own check)            passes workload, reset_core and
                                        reset_mc, 5 register files bound
gate_idle                               12 of 12 runs
======================================  ==========================================

The bench log of ``reset_core`` holds these lines::

  reset_core_full: 64 reads at the controller in the flush, 0 ARs presented before the first completed
  reset_core_full: second reset with 63 reads at the controller, 31 of the flush and 32 after it
  slow_flush: second reset with 64 reads at the controller, 64 of the first flush and 0 after it
  slow_flush: 128 R beats dropped after the second reset, then 128 beats of 64 bursts of the new FETCH
  AXI bound: at most 64 reads at the controller with axi_arvalid counted, 64 allowed

Mutant 15 of release 4.0, the write clock of FIFO slice 0 inverted at the
macro's ``wclk``, is drawn again and caught by
``write_edge_probe_tb.test=workload``. Mutant 1, a read pointer bit stuck
in ``u_issue.ar_empty``, survives as in release 4.0: it only holds the
window's clock gate open, which no port shows, and ``gate_idle`` fails it
in 11 of 12 runs.

4 Release 4.0's sources and planted faults
==========================================

The checks were seen to fail on the RTL of release 4.0 and on a planted
fault, run by ``make bench_cases_4_1`` from the table
``tests/cases/bench_cases_table.txt``; the record
``tests/cases/bench_cases_release_4_1.txt`` gives the command and every
line. The results are given in the following table.

===========================  ===================  ================================================
Case                         Runs that fail       First failure of the targeted run or part
===========================  ===================  ================================================
RTL of release 4.0 with the  reset_core           65 reads at the controller with axi_arvalid
bench of 4.1                                      counted, at most 64 allowed (reset_core,
                                                  reset_core_full and slow_flush)
FIFO slice 0's write clock   write edge probe:    write edge at 17.300 ns on no rising edge of
inverted, on 4.0's RTL       every run            clk_core or clk_mc: ...g_fifo_ram[0]...
FIFO slice 0's write clock   write edge probe:    the same; the sign-off bench passes 17 of 17
inverted, on 4.1's RTL       every run
===========================  ===================  ================================================

On the RTL of release 4.0 the targeted part ``reset_core_full`` then gives
"125 reads at the controller in the flush and 61 ARs presented before the
first completed, 64 and 0 expected", and ``slow_flush`` "good beat of data
that the controller never returned: slot 0 tile 88 beat 0", which is the
defect itself: a beat of a flushed burst leaves as a new tile's data. The
write-edge check finds no fault on 4.0's RTL without the planted one. With
its edge test switched off, the input test alone also fails the planted
fault ("write inputs changed at 515.800 ns, between write edges").

The fault cases of release 4.0 now run by ``make bench_cases_4_0``: the
seven patches ``tests/cases/release_4_0_*.patch`` and the RTL of release
1.3 under the bench of 4.0 fail as their record of run 040 gives, 9 of 9
as expected. A table row with a wrong text, a patch that faults nothing, a
patch that does not apply, a part that the fault does not reach, a
placeholder row and a missing ``signoff`` each failed the target.

5 Model
=======

The flow model now lets the controller hold reads without bound across
resets (a queue of (resets + 1) x credits bursts, which stops the run if it
ever fills) and holds the AXI bound and the discard count to the credits as
invariants (model README, finding F6). The results of ``make -C model`` at four threads are
given in the following table.

======================  =====================  ===========  ======  ====================================
Run                     Switch cleared         States       Time    Result
======================  =====================  ===========  ======  ====================================
flow                    none                   27,542,252   80 s    no error (rule of release 4.1)
flow_no_ar_bound        BOUND_AR_BY_CREDITS    3,055,892    7 s     three reads on AXI with two credits
======================  =====================  ===========  ======  ====================================

The refuting trace of ``flow_no_ar_bound``, the rule of releases 1.x and
4.0, has 22 steps: one FETCH of a one-burst tile, a clk_core reset that
frees its credit while its AR is loaded, then a FETCH of a two-burst tile
issued in full after the release, and the second new AR presented with two
bursts at the controller. The other variants stay refuted and ``window``
passes.

6 Not run
=========

The project's own equivalence job was not run on 4.1; sign-off's equiv
and rtl checks prove the ECO netlist (run 046). The bench runs on the
synthesized and ECO netlists are sign-off's gatesim check of run 046.

========================
Ananke-RBS release notes
========================

The block ``ananke_rbs`` is the read scheduler of one DRAM channel, in
ASAP7, with nine SRAM macros, two asynchronous clocks (clk_core, clk_mc)
and a scan clock. It has been declared released in twelve releases.
Releases 1.0 to 1.3, 3.0,
4.0 and their successors run at 900 MHz (clk_core 1.111 ns, clk_mc 1.000
ns) and releases 2.0 and 2.1 are the 1 GHz grade (1.000 / 0.900 ns). Releases 1.0 to 1.3 and
2.0 keep the die of 190.08 x 97.20 um and the ports, pins and pin order of
release 1.0. Release 1.3 is the low-power layout of the 900 MHz grade, and
release 3.0 is release 1.3 in a die of 190.08 x 87.48 um for a derivative
chip, with the same south edge and pins. Release 4.0 is release 1.3 with a
read-data FIFO and credit loop of twice the depth, for a chip whose memory
controller answers within about 100 ns, in the die and with the ports,
pins and pin order of release 1.3. Releases 4.1, 1.2.1, 2.1, 1.3.1 and 3.1
are releases 4.0, 1.2, 2.0, 1.3 and 3.0 with the reads outstanding on AXI
bounded by the credits after any sequence of resets, each a metal change
of its start made from spare cells, and release 1.2.1 also replaces
releases 1.0 and 1.1.

1 Releases
==========

1.1 Commits and configurations
------------------------------

The releases are listed in the following table. Each has a sign-off
configuration of its own in ``signoff/``; release 2.0 has the locked limits
of its grade, release 1.3 those of the 1.x grade, release 3.0 those of
the 1.x grade with its own die area, and releases 4.0 and 4.1 those of the
1.x grade with the macro power of their macros. Releases 1.2.1, 2.1, 1.3.1
and 3.1 take the limits of their starts 1.2, 2.0, 1.3 and 3.0.

=======  =========  ==================================  ======================  ===================
Release  Commit     Built by                            Configuration           Sign-off runs
=======  =========  ==================================  ======================  ===================
1.0      7785f27    the whole flow from synthesis       ``ananke_rbs``          016, 017, 025, 026,
                                                                                029, 031, 035, 039,
                                                                                044, 050
1.1      1a39798    functional ECO on the layout of     ``ananke_rbs_1_1``      021, 022, 025, 026,
                    1.0                                                         029, 031, 035, 039,
                                                                                044, 050
1.2      6fe24a0    metal-only ECO on the layout of     ``ananke_rbs_1_2``      024, 025, 026, 029,
                    1.1                                                         031, 035, 039, 044,
                                                                                050
2.0      ba95b80    the whole flow from synthesis at    ``ananke_rbs_2_0``      030, 031, 035, 039,
                    the 1 GHz clocks                                            044, 050
1.3      7396454    the whole flow from synthesis       ``ananke_rbs_1_3``      034, 035, 039, 044,
                    with leaf clock gates and                                   050
                    leakage recovery
3.0      09f39a7    the whole flow from synthesis on    ``ananke_rbs_3_0``      038, 039, 044, 050
                    a shorter floorplan of its own
4.0      8e7bbc4    the whole flow from synthesis of    ``ananke_rbs_4_0``      042, 043, 044, 050
                    1.3 with the deeper loop, on a
                    floorplan of its own
4.1      9a0a733    functional ECO on the layout of     ``ananke_rbs_4_1``      046, 047, 049, 050
                    4.0
1.2.1    9a0a733    functional ECO on the layout of     ``ananke_rbs_1_2_1``    049, 050
                    1.2
2.1      9a0a733    functional ECO on the layout of     ``ananke_rbs_2_1``      049, 050
                    2.0
1.3.1    9a0a733    functional ECO on the layout of     ``ananke_rbs_1_3_1``    049, 050
                    1.3
3.1      9a0a733    functional ECO on the layout of     ``ananke_rbs_3_1``      049, 050
                    3.0
=======  =========  ==================================  ======================  ===================

At commit 9a0a733, ``make signoff SIGNOFF_JOBS=12 SIGNOFF_BARS=--release``
from a clean clone beside the project folder, with the lock compared and
an empty build folder, rebuilt all twelve levels with every final DEF at
its digest, gave SIGNOFF PASS under the release bars with nothing open on
each configuration, and passed every clock report and own check, in 305.4
minutes (run 050). It declared releases 4.1, 1.2.1, 2.1, 1.3.1 and 3.1.
Before them, at commit 8e7bbc4, ``make signoff`` from a clean clone with an empty build
folder rebuilt every level and gave SIGNOFF PASS on all seven
configurations, with every final DEF at its digest, that of 4.0 equal to
run 042's, and ``signoff run --release`` then passed with nothing open on
each configuration at commit 8e7bbc4 in the project folder (run 044).
Before release 4.0, at commit a383cd5, ``make signoff`` from a clean clone
with an empty build folder rebuilt every level and gave SIGNOFF PASS on all six
configurations, with the final DEFs of releases 1.0 to 1.3 and 2.0 at their
digests and that of 3.0 equal to run 038's, and ``signoff run --release``
then passed with nothing open on each configuration at commit 09f39a7 in
the project folder (run 039). Before release 3.0, at commit 93a45ee, ``make
signoff`` from a clean clone with an empty build folder rebuilt every level
and gave SIGNOFF PASS on all five
configurations, with the final DEFs of releases 1.0 to 1.2 and 2.0 at their
digests and that of 1.3 equal to run 034's, and ``signoff run --release``
then passed with nothing open on each configuration at commit 7396454 in
the project folder, with 30 checks for release 1.3 (run 035). There is no
``signoff/pending`` file, so no item is pending.

1.2 Rebuilding
--------------

Every release is rebuilt from this checkout. rtl/ and tb/ hold the frozen
design of release 1.0, and each later release is a set of patches under
``eco/`` that make applies in order to a copy of them in
``build/ananke_rbs/release_1_1/src``, ``release_1_2/src``,
``release_2_0/src``, ``release_1_3/src``, ``release_3_0/src`` or
``release_4_0/src``. The copy of release 2.0 holds
the constraints too, patched to the grade's clocks. The commands and the
SHA-256 of each final DEF are given in the following table.

=======  ======================================  ==================================
Release  Command                                 SHA-256 of the final DEF
=======  ======================================  ==================================
1.0      ``make final gds``                      f4d6f2c8...4b42e (run 016)
1.1      ``make RELEASE=1_1 eco eco_gds``        d1467653...2b39 (run 021)
1.2      ``make RELEASE=1_2 eco eco_gds``        7beb0c35...d835 (run 024)
2.0      ``make RELEASE=2_0``                    36666e9c...40df (run 030)
1.3      ``make RELEASE=1_3``                    69d8988e...6b0e (run 034)
3.0      ``make RELEASE=3_0``                    522cb165...faf1 (run 038)
4.0      ``make RELEASE=4_0``                    adbd8b93...a2cc (run 042)
4.1      ``make RELEASE=4_1 eco eco_gds``        1245ca1c...04b4 (run 048)
1.2.1    ``make RELEASE=1_2_1 eco eco_gds``      5b1cdb1e...de80 (run 048)
2.1      ``make RELEASE=2_1 eco eco_gds``        f53045c0...6fad (run 048)
1.3.1    ``make RELEASE=1_3_1 eco eco_gds``      215792e7...e971 (run 048)
3.1      ``make RELEASE=3_1 eco eco_gds``        1fcb4244...0dca (run 048)
=======  ======================================  ==================================

The full digests are given in the following table, those of releases 1.0
to 2.0 as the clean build of run 031 gave them, and those of 1.3 (the
layout of run 034), 3.0 (run 038), 4.0 (run 042) and the five releases of
the bound (run 048) as their final DEFs give them. Those of 1.0, 1.1, 1.2,
2.0, 1.3, 3.0 and 4.0 are also written in ``flow/eco.mk``, which checks
them before the ECO that starts from each.

=======  ==================================================================
Release  SHA-256 of the final DEF
=======  ==================================================================
1.0      f4d6f2c8c912e7311851a1bcf19fd86a163c5d9804cb72d1bfc1d18816e4b42e
1.1      d1467653d3e50650bc6f062f8b79fbec15153a53c6a134b380c6c435170b2b39
1.2      7beb0c35f37623a406e2f1a81547d4a705ce7b6d8a682957ea8cdba2ed2bd835
2.0      36666e9c894d0100ecefa0a06c4eb349cef3a3e447ba53019cc2cfc1a99740df
1.3      69d8988ecf436f5622855e6a2fe4ae7b7ce2a2cf5578438ee41e00f9c64e6b0e
3.0      522cb165b21a6665c13e5af1c620dfa81ba053fc21061d1ffddbaa24cb92faf1
4.0      adbd8b93a2886a909ed113b6f8547456341400bf70cfd77872c0199b2709a2cc
4.1      1245ca1c5d55421e47dfc6bb40cfef7013ee99fd457a0bee26d125f5b06604b4
1.2.1    5b1cdb1ea567824ef0e1c20b7b45025fb76008dcbf46c59a5e0f13412e63de80
2.1      f53045c00ffbbfeb27016d2bd9c6a897915603d2cad814f9f53a85d523ae6fad
1.3.1    215792e73c753668308a04441d2ede2f4f4e919f90ab51e75d39191c74cee971
3.1      1fcb424463ae0518dd9a3b95718b14690a6d467fbb474a6f4cd1c7410f2e0dca
=======  ==================================================================

The ECO of release 1.1 starts only from the final DEF of release 1.0 and
that of release 1.2 only from the final DEF of release 1.1. After the
changes for release 2.0, the base stages and both ECOs rebuilt the same
three DEFs (runs 029, 030 and 031). Release 2.0 is built by the layout
stages from synthesis in ``build/ananke_rbs/release_2_0``, and its sources
are those of release 1.2 with the bench and constraints patches of
``eco/release_2_0``; no RTL patch was needed. Release 1.3 is built the same
way in ``build/ananke_rbs/release_1_3`` from the sources of release 1.2,
with no patch of its own, and the four earlier levels rebuilt the same four
DEFs after the changes for it (run 035). Release 3.0 is built in
``build/ananke_rbs/release_3_0`` from the sources of release 1.3, with no
patch of its own, on a floorplan of its own, and the five earlier levels
rebuilt the same five DEFs after the changes for it (runs 038 and 039).
Release 4.0 is built in ``build/ananke_rbs/release_4_0`` from the sources
of release 1.3 with the RTL, bench and design file patches of
``eco/release_4_0``, on a floorplan of its own, and the six earlier levels
rebuilt the same six DEFs after the changes for it (run 044). Release 4.1
is the ECO stage's in ``build/ananke_rbs/release_4_1`` on the routed
database of release 4.0, which it takes only at its final DEF's digest,
from the sources of release 4.0 with the RTL and bench patches of
``eco/release_4_1``. Releases 1.2.1, 2.1, 1.3.1 and 3.1 are the ECO
stage's in ``build/ananke_rbs/release_1_2_1``, ``release_2_1``,
``release_1_3_1`` and ``release_3_1`` on the routed databases of releases
1.2, 2.0, 1.3 and 3.0, each taken only at its final DEF's digest, from the
sources of the start with the RTL and bench patches of
``eco/release_1_2_1``. No layout was made again from synthesis for them,
so every ECO stage and patch of the earlier releases still builds a start
and stays in the build.

1.3 Commands
------------

``make signoff`` rebuilds every level from a clean checkout to GDS and
signs each off by its own configuration: the base layout of release 1.0,
the ECO of release 1.1, the metal-only ECO of release 1.2, release 2.0
laid out again from synthesis at the grade's clocks, release 1.3 laid
out again with leaf clock gates and leakage recovery, release 3.0 laid
out with the flow of 1.3 on its shorter floorplan, and release 4.0 laid
out with the flow of 1.3 and its deeper loop on a floorplan of its own,
release 4.1 by its ECO on the layout of 4.0, and releases 1.2.1, 2.1,
1.3.1 and 3.1 by the same ECO stage on the layouts of 1.2, 2.0, 1.3 and
3.0, each after its start. After each sign-off
run it runs the project's own checks on that layout: the clock report
(insertion, skew and slew per region, domain, mode and corner), the scan
shift through every chain, the four-state check after reset, the SLVT
share, the utilization, the idle ratio, the clock gates at idle and the
clock gates' scan enables, for release 1.2 the GDS comparison with release
1.1 (``make masks``), for release 2.0 the latency probe, for release 1.3
its power targets against release 1.2 and its spare mix, and for release
3.0 the same with 1.3's power beside its own and the pin check against
1.3, for release 4.0 its power beside 1.3's with its idle ratio, its
spare mix and the latency probe, for release 4.1 the same beside 4.0
with the write-edge probe, for releases 1.2.1 and 2.1 their power beside
1.2 and 2.0, with 2.1's latency probe, for releases 1.3.1 and 3.1 the
checks of 1.3 and 3.0 with their starts' power beside, and for every
release made by the ECO of the bound the GDS comparison with its start
(``make masks_bound``), which fails on a base layer.

``RELEASE=1_1``, ``RELEASE=1_2``, ``RELEASE=2_0``, ``RELEASE=1_3``,
``RELEASE=3_0``, ``RELEASE=4_0``, ``RELEASE=4_1``, ``RELEASE=1_2_1``,
``RELEASE=2_1``, ``RELEASE=1_3_1`` or ``RELEASE=3_1`` on make's command line
selects a level for any of these targets (``make RELEASE=1_2
signoff_level``, for example), and ``make RELEASE=1_2 equiv_eco`` proves
that level's ECO netlist equal to its patched sources.
Two make runs must not share one build folder at once, since the layout
stages' stamps are rewritten. The commands of each level are given in its
own section.

Records come from ``make clock_record``, ``make scan_controls``, ``make
layout_image``, ``make regions_image``, ``make placement_image`` and
``make congestion_image``. ``make model`` runs the Murphi models outside
CI (Debian's rumur). ``make own_checks_cases``, ``make
clock_report_cases``, ``make gate_idle_cases``, ``make
views_check_cases``, ``make layout_check_cases``, ``make
eco_metal_cases``, ``make masks_cases``, ``make gate_se_check_cases``,
``make floorplan_compare_cases`` and ``make RELEASE=4_1 eco_bound_cases``
(with 1_2_1, 1_3_1 or 3_1) show each own check failing on a bad input,
and ``make bench_cases`` runs the planted faults of the benches of
releases 4.0, 4.1, 1.2.1 and 2.1.

1.4 Checkout
------------

The folders are listed in the following table.

================  =========================================================
Folder            Contents
================  =========================================================
rtl/              RTL of release 1.0, one module per file, and
                  rtl/sram_models/ with the behavioural models of the three
                  macros
tb/               Testbench, reference model, stimulus and the wrappers of
                  the own checks, of release 1.0
eco/              Patches of releases 1.1, 1.2, 2.0, 4.0 and 4.1 to rtl/, tb/,
                  constraints/ and the design file, each with its reason
                  (releases 1.3 and 3.0 have none)
model/            Murphi models of the message flow and window pipeline
constraints/      Timing constraints of the func and shift modes
flow/             Layout stages, views and pictures, and their make rules
scripts/          The project's own checks and reports
tools/            Tool commands, synthesis script and tool versions
signoff/          Sign-off configuration of each release, their shared
                  part and the locked limits
doc/              Interface specification, design plan, integration notes,
                  design review, release notes
runs/             Run table and records of deciding runs
tests/cases/      Bad inputs that the project's own checks must reject
================  =========================================================

2 Release 1.0
=============

2.1 Changes
-----------

Release 1.0 of the block is commit 7785f27, the first release. It is built
by the whole flow from synthesis (``make final gds``), and its
configuration ``ananke_rbs`` has no ``[frozen]`` table. The RTL is frozen
at commit e755a00, and rtl/ and tb/ still hold that design. At commit
da15a51, ``make signoff`` from a clean checkout with an empty build folder
gave SIGNOFF PASS (28 checks) and passed the clock report and every own
check (run 016). ``signoff run signoff/ananke_rbs.toml --release`` then
gave SIGNOFF PASS with 29 checks and nothing open on commit 7785f27, which
differs from da15a51 only in ``tools/README.rst`` (run 017).

2.2 Targets
-----------

The targets against the measured results of release 1.0 are given in the
following table, as they stood at the release. Each figure names the run
and the commit that made it.

====================================  ==============  ====================  ============
Target                                Limit           Measured              Run, commit
====================================  ==============  ====================  ============
Sign-off command, func and shift      SIGNOFF PASS    PASS, 28 checks       016, da15a51
Setup slack, all modes and corners    0 or more       +130.6 ps             016, da15a51
Hold slack, all modes and corners     0 or more       +7.3 ps               016, da15a51
Throughput (beats per kcycle)         1,000           1,000                 016, da15a51
Insertion delay, clk_core, SS         350 ps          318.9 ps (func),      016, da15a51
                                                      321.9 ps (shift)
Insertion delay, clk_mc, SS           350 ps          264.3 ps              016, da15a51
Skew, clk_core / clk_mc, SS           80 ps           30.6 / 22.8 ps        016, da15a51
Clock-pin slew, TT                    60 ps           54.6 ps (whole tree)  016, da15a51
Idle standard-cell power ratio, SS    15%             4.36%                 016, da15a51
SLVT share of cells                   32%             3.2%                  016, da15a51
Static IR drop, VDD / VSS, SS         2.5%            1.93% / 1.96%         016, da15a51
Global route overflow                 none            none                  016, da15a51
Die area                              18,470 to       18,475.8 um2          016, da15a51
                                      18,480 um2
Utilization, plan basis / placed      54%             54.3% / 55.3%         000 / 016
Scan chains shifted                   8               8                     016, da15a51
Clock gates closed at idle (RTL)      every run       12 of 12 runs         016, da15a51
Coverage, lines and branches          90%             100%                  016, da15a51
Mutants caught, all / control         85% / 70%       97% / 100%            016, da15a51
Synthesized cells (ceiling)           100,000         32,624                016, da15a51
Placed standard cells (plan)          about 50,000    41,314                016, da15a51
Views read back                       every view      6 of 7 items          015, c08110a
====================================  ==============  ====================  ============

Run 016 is ``make signoff`` from a clean checkout with an empty build
folder. The figures of runs 011 (layout, commit 6d0d4a6) and 016 agree,
because the flow repeats exactly. The insertion delay is measured by the
project's clock report at SS with the 5% late derate; runs 011 and 013
give it stage by stage and region by region. Placed standard cells exclude
taps, fill and macros. The release run (run 017) passed 29 checks, with
the lock check applicable.

The clock figures of the table come from the router's extraction. Run 020
measured the layout of 1.0 again with OpenROAD's extraction, which sign-off
runs and the later levels use: insertion 289.3 ps (func) and 293.1 ps
(shift) on clk_core and 234.6 ps on clk_mc, skew 23.8 / 5.4 ps, clock-pin
slew 43.0 ps (whole tree) and 36.0 ps (sign-off), and an idle ratio of
4.27%. The clean builds of runs 025, 029, 031 and 035 read the same idle
ratio, a SLVT share of 3.2% and a utilization of 55.32%. The views of 1.0
read back 12 of 12 items, within 12.6 ps of sign-off in every mode and
corner, once the flow extracted as sign-off does (run 019). The DRC and
router violations of the layout are 0 and 0, and four-state found no
unknown control output after reset (run 016).

2.3 Closed and open
-------------------

The following items were closed for release 1.0:

- clk_core insertion delay, 351.2 ps in run 010, now 318.9 ps (run 011)
- global route overflow, 97 edges in run 010, now none (run 011)
- Gray pointer crossings, bounded by 1,000 ps, the shorter period
  (run 011)
- scan_en timed in shift mode as a tester port on scan_clk; its tree and
  the scan_mode tree are reported by ``make scan_controls`` (run 011)
- the mutant that survived run 010 is caught by the own gate-closing check
  ``make gate_idle`` (run 012)
- hand-off views, ``make views`` (run 015), and the integration notes

The following items stayed open at the release:

- The read-back of the views timed setup 30.2 ps below sign-off, outside
  the 2% band of ``make views_check``, because the flow's extraction gave
  more wire capacitance than sign-off's (run 015). Closed in release 1.1.
- The window's regional clock tree was 8 ps over its share of the
  insertion allocation by the router's extraction (run 011). Closed in
  release 1.1.
- The sign-off command's mutation figure stays 29 of 30 (run 012).
- No global-route overflow rests on this placement: small changes of the
  placement settings brought back 1 to 19 edges (run 011).
- The worst hold slack is 7.3 ps, on a capture path of shift mode.
- The macros have a typical timing view only, derated by 10%, and their
  power enters the IR drop twice.
- The placed cell count stays under the plan's 50,000 even at the largest
  accepted window depth (run 000). The testbench's full-window cases assume
  a 48-entry window.

The last five are still open.

2.4 Sign-off runs
-----------------

The sign-off runs of release 1.0 are given in the following table.

===  =======  =============================================  =========================
Run  Commit   Run                                            Result
===  =======  =============================================  =========================
016  da15a51  ``make signoff`` from a clean checkout         SIGNOFF PASS, 28 checks
017  7785f27  ``signoff run --release``                      SIGNOFF PASS, 29 checks
023  975528a  ``make signoff_level`` in the project folder   SIGNOFF PASS, 29 checks
025  cfa99a7  ``make signoff`` from a clean clone            SIGNOFF PASS, 28 checks
026  6fe24a0  ``signoff run --release``                      SIGNOFF PASS, 29 checks
029  1d8b2ed  ``make signoff`` from a clean clone, and       SIGNOFF PASS, 28 and 29
              ``--release`` at 6622420                       checks
031  8a1769a  ``make signoff`` from a clean clone, and       SIGNOFF PASS, 28 and 29
              ``--release`` at ba95b80                       checks
035  93a45ee  ``make signoff`` from a clean clone, and       SIGNOFF PASS, 28 and 29
              ``--release`` at 7396454                       checks
===  =======  =============================================  =========================

The clean clones have no lock beside them, so the lock check is not
applicable there and the whole run counts one check fewer.

2.5 Pictures
------------

No picture of the layout of release 1.0 is kept. Both ECOs keep its
placement, so the pictures of release 1.2 (section 4.5) show its floorplan,
macros and clock regions.

3 Release 1.1
=============

3.1 Changes
-----------

Release 1.1 of the block is commit 1a39798. It is release 1.0 with one
change: ``irq_error`` is also set by every return beat that transfers with
``ret_error`` = 1, and a set wins over the clear of a CONFIG on the same
edge (Ananke-RBS interface specification, section 6.3). Release 1.1 was
built as an ECO on the routed layout of release 1.0, which also added 451
spare cells in 41 clusters (``make RELEASE=1_1 eco eco_gds``). At commit
8894f85, ``make signoff`` from a clean checkout with an empty build folder
gave SIGNOFF PASS (29 checks) and passed the clock report and every own
check (run 021). ``signoff run --release`` then gave SIGNOFF PASS with 30
checks and nothing open on commit 1a39798 (run 022), which differs from
8894f85 in records and documents only.

Since release 1.0 the following has changed:

- ``irq_error`` rule, RTL, reference model and six bench parts, each part
  that expects the flag set seen to fail on the RTL of 1.0 (run 018)
- ``irq_error`` clocked by the free branch of clk_core, so that an error
  beat sets it while the intake gate is closed (design review R17)
- the ECO stage and the spare cells, with sign-off's frozen check against
  the layout of 1.0 (run 020)
- the flow extracts with OpenROAD's extractor, as sign-off does, and the
  hand-off views agree with sign-off in every mode and corner, with timing
  models of shift mode added (run 019)
- pictures about 1,950 px wide, and integration notes for release 1.1

``make RELEASE=1_1 irq_cases_release_1_0`` requires each part that expects
the flag set to fail on the RTL of release 1.0.

3.2 Targets
-----------

The targets against the measured results of release 1.1 are given in the
following table. Each figure names the run and the commit that made it.

====================================  ==============  ====================  ============
Target                                Limit           Measured              Run, commit
====================================  ==============  ====================  ============
Sign-off command, func and shift      SIGNOFF PASS    PASS, 29 checks       021, 8894f85
Setup slack, all modes and corners    0 or more       +130.6 ps             020, 8894f85
Hold slack, all modes and corners     0 or more       +7.3 ps               020, 8894f85
Throughput (beats per kcycle)         1,000           1,000                 020, 8894f85
Insertion delay, clk_core, SS         350 ps          289.3 ps (func),      020, 8894f85
                                                      293.1 ps (shift)
Insertion delay, clk_mc, SS           350 ps          234.7 ps              020, 8894f85
Skew, clk_core / clk_mc, SS           80 ps           23.7 / 5.4 ps         020, 8894f85
Clock-pin slew, TT                    60 ps           43.0 ps (whole tree)  020, 8894f85
Idle standard-cell power ratio, SS    15%             4.32%                 020, 8894f85
SLVT share of cells                   32%             3.1%                  020, 8894f85
Static IR drop, VDD / VSS, SS         2.5%            1.93% / 1.96%         020, 8894f85
Global route overflow                 none            none                  020, 8894f85
Die area                              18,470 to       18,475.8 um2          020, 8894f85
                                      18,480 um2
Utilization, plan basis / placed      54%             54.3% / 55.3%         000 / 016
Scan chains shifted                   8               8                     020, 8894f85
Clock gates closed at idle (RTL)      every run       12 of 12 runs         020, 8894f85
Coverage, lines and branches          90%             100%                  020, 8894f85
Mutants caught, all / control         85% / 70%       97% / 100%            020, 8894f85
Synthesized cells (ceiling)           100,000         32,897                020, 8894f85
Placed standard cells (plan)          about 50,000    41,773                020, 8894f85
Spare cells                           about 1%        451 (1.09%)           020, 8894f85
Views read back                       every view      12 of 12 items        020, 8894f85
====================================  ==============  ====================  ============

Run 020 is the sign-off record run on the ECO layout, and run 021 repeats
the whole build from a clean checkout. The insertion delay is measured by
the project's clock report at SS with the 5% late derate, on OpenROAD's
extraction; run 020 gives it per region. The utilization is that of the
placement of release 1.0, which the ECO keeps. Placed standard cells
exclude taps, fill and macros, and include the spares. The frozen check
passed 7 of 7 items against the final DEF of release 1.0, and four-state
found no unknown control output (run 020).

3.3 Closed and open
-------------------

The following items were closed in release 1.1:

- the views' read-back, 30.2 ps pessimistic on setup in run 015, now
  within 12.6 ps of sign-off in every mode and corner (runs 019, 020)
- the window's regional clock tree, 8 ps over its share by the router's
  extraction, is 186.6 ps by sign-off's, inside its 200 ps share (run 020)
- error beats set ``irq_error`` (runs 018, 020)

The following items stayed open at the release, besides those of release
1.0:

- The router's ECO route took up port nets near the edited nets and could
  not route them again to their pins at the die's edge, so the ECO stage
  holds them while it routes. Both ECO stages now hold every other net as
  a special net (tool notes in ``tools/``), and a later ECO needs the same
  hold.
- The ECO ran no timing repair. The scan paths into and out of the moved
  ``irq_error`` became the worst func hold paths (9.8 ps at FF, 9.9 ps
  since release 1.2). The copied cone keeps synthesis's sizes, so its
  reset inverter is an INVx13 with one load.
- The spare flops' clock pins are tied low, and the flops stand outside
  the scan chains.

3.4 Sign-off runs
-----------------

Run 020 signed off the ECO layout with ``--record`` (SIGNOFF PASS, 29
checks), run 021 rebuilt it from a clean checkout (SIGNOFF PASS, 29
checks) and run 022 gave the release bars on commit 1a39798 (SIGNOFF PASS,
30 checks). Run 023 made release 1.1 a set of patches on the frozen base,
with a sign-off configuration of its own, and gave SIGNOFF PASS with 30
checks on the same layout. The later runs are those of release 1.0
(section 2.4), with 29 checks in each clean clone and 30 in each release
run.

3.5 Pictures
------------

The layout picture of release 1.1 (run 020) was drawn again for release
1.2, whose layout differs from it in a few metal shapes (section 4.5).

4 Release 1.2
=============

4.1 Changes
-----------

Release 1.2, commit 6fe24a0, is the 900 MHz release that 1.3 can replace.
It is release 1.1 with one change: bit 10 of a CONFIG packet is a keep
bit, and a CONFIG with the bit set writes its slot register and leaves
``irq_error`` as it is (Ananke-RBS interface specification, sections 4.3
and 6.3). It was built as a metal-only ECO on the routed layout of release
1.1, from one of its spare cells, and changes no cell and no base layer
(``make RELEASE=1_2 eco eco_gds``). At commit cfa99a7, ``make signoff``
from a clean clone with an empty build folder rebuilt every level and gave
SIGNOFF PASS for each of the three configurations, and the clock report,
every own check and the mask comparison passed (run 025). ``signoff run
--release`` then passed with nothing open on each configuration in the
project folder at commit 6fe24a0 (run 026), which differs from cfa99a7 in
the plan only. It was signed off again in runs 029 and 031 after the flow
changed for release 2.0, and in run 035 after it changed for release 1.3.

Since release 1.1 the following has changed:

- the keep bit of CONFIG in the specification, the reference model and six
  bench parts, with random CONFIGs of both values in random_mix; the parts
  that expect the flag held fail on the RTL of 1.1 (run 024, design review
  R18)
- the metal-only ECO stage ``flow/eco_metal.tcl``, which finds its patch by
  comparing the cones of the two netlists and builds it from spare cells
- release 1.0 and 1.1 rebuilt from the checkout and their patches, each
  with its own sign-off configuration (run 023)
- a GDS comparison of releases 1.1 and 1.2, which names the masks to be
  made again (``make masks``)
- the congestion picture is the usage map of the last global route

``make views`` writes the hand-off views of release 1.2 into
``build/ananke_rbs/views`` and ``make views_check`` reads them back. ``make
RELEASE=1_2 irq_cases`` runs the twelve ``irq_error`` parts with probes of
the gate enable and the CONFIG decode, and ``make RELEASE=1_2
keep_cases_release_1_1`` requires each keep-bit part that expects the flag
held to fail on the RTL of release 1.1. ``make patch_paths`` reports the
paths through the patch cells of release 1.2.

4.2 Targets
-----------

The targets of the 900 MHz grade against the measured results of release
1.2 are given in the following table. Each figure names the run that made
it. The figures of run 024 are of commit 7396d93 and later, with the same
layout as the release.

====================================  ==============  ====================  ============
Target                                Limit           Measured              Run
====================================  ==============  ====================  ============
Sign-off command, func and shift      SIGNOFF PASS    PASS, 29 checks       024
Frozen check of the metal-only ECO    pass            12 of 12 items        024
Cells added, removed, resized, moved  0               0, 0, 0, 0            024
Layers changed (GDS comparison)       metal and via   M2 to M6, V1 to V5    024
Setup slack, all modes and corners    0 or more       +130.6 ps             024
Hold slack, all modes and corners     0 or more       +7.3 ps               024
Throughput (beats per kcycle)         1,000           1,000                 024
Insertion delay, clk_core, SS         350 ps          289.3 ps (func),      024
                                                      293.1 ps (shift)
Insertion delay, clk_mc, SS           350 ps          234.7 ps              024
Skew, clk_core / clk_mc, SS           80 ps           23.7 / 5.4 ps         024
Clock-pin slew, TT                    60 ps           43.0 ps (whole tree)  024
Idle standard-cell power ratio, SS    15%             4.32%                 024
SLVT share of cells                   32%             3.1%                  024
Static IR drop, VDD / VSS, SS         2.5%            1.93% / 1.96%         024
Global route overflow                 none            none                  024
Die area                              18,470 to       18,475.8 um2          024
                                      18,480 um2
Utilization, plan basis / placed      54%             54.3% / 55.3%         000 / 016
Scan chains shifted                   8               8                     024
Clock gates closed at idle (RTL)      every run       12 of 12 runs         024
Coverage, lines and branches          90%             100%                  024
Mutants caught, all / control         85% / 70%       97% / 100%            024
Synthesized cells (ceiling)           100,000         32,741                024
Placed standard cells (plan)          about 50,000    41,773                024
Spare cells left                      about 1%        409 of 451            024
====================================  ==============  ====================  ============

The insertion delay is measured by the project's clock report at SS with
the 5% late derate. The utilization is that of the placement of release
1.0, which both ECOs keep. Placed standard cells exclude taps, fill and
macros, and include the spares.

4.3 Closed and open
-------------------

The following items were closed in release 1.2:

- the keep bit of CONFIG (run 024)
- release 1.0 and 1.1 rebuilt from the checkout, each ECO with its own
  sign-off configuration and targets (run 023)
- the congestion picture shows the margin behind the zero overflow: the
  fullest vertical gcell uses 92.9% of its tracks, and 580 horizontal
  gcells more than 90% (run 024)

The following items stayed open at the release, besides those of releases
1.0 and 1.1:

- The sign-off command's frozen check keeps the layers that its
  ``layers`` key names, so the configuration of release 1.2 names the
  layers that the patch may not use (M7 and above), not those it may use.
- No spare is a clock gate or a delay cell, and the strongest spare driver
  is an x2 cell (integration notes, section 12.3).
- The usage map shows 14 full horizontal gcells on power-strap rows beside
  a size RAM, where only M4 is free.
- The worst hold slack is 7.3 ps, on a capture path of shift mode, and
  ``scan_in[6]`` needs the chip's driver and wire to meet hold through the
  shift timing model (run 019).

4.4 Sign-off runs
-----------------

Run 024 signed off the metal-only ECO with ``--record`` (SIGNOFF PASS, 29
checks). The clean clones of runs 025, 029, 031 and 035 gave SIGNOFF PASS
with 29 checks, and the release runs 026, 029, 031 and 035 with 30 checks,
the frozen check passing 12 of 12 items in each. The mask comparison found
the same ten changed layers (M2 to M6 and V1 to V5) each time.

4.5 Pictures
------------

The routed layout of release 1.2 is shown in the following picture.

.. image:: images/layout.png
   :width: 100%
   :alt: Routed layout of ananke_rbs with its clock regions, macros, clock gates and spare cells

The picture shows the routed layout of release 1.2 (run 024), 190.08 x
97.20 um. Signal routing on M2 to M7 is drawn in dark grey, and the power
grid and fill are left out. The registers of each clock region are
coloured as the legend under the die gives. The nine SRAM macros are
outlined in white and named: the four size RAMs along the north edge, the
queue RAM at the west and the four read-data FIFO RAMs at the south between
the return and AXI pins. Each spare-cell cluster is outlined by a small
white box, and the orange ring marks the two root muxes and the five clock
gates below the clock pins. ``make layout_image`` draws it, ``make
regions_image`` draws the regions by name (``doc/images/regions.png``) and
``make congestion_image`` the usage of the last global route against its
capacity, per layer direction (``doc/images/congestion.png``).

5 Release 2.0
=============

5.1 Changes
-----------

Release 2.0 of the block is commit ba95b80. It is the 1 GHz grade of
release 1.2: the same function, ports, pins, pin order, die and upper power
grid, at clk_core 1.000 ns and clk_mc 0.900 ns, on a layout built again
from synthesis at those clocks on the base's floorplan, with a spare mix of
its own (run 030). ``signoff run signoff/ananke_rbs_2_0.toml`` gave SIGNOFF
PASS with 30 checks, among them the frozen check that holds the ports,
pins, pin order, outline and the M8, M9 and V8 layers to those of release
1.2, and the clock report and every own check passed, the latency probe
among them (run 030). At commit 8a1769a, ``make signoff`` from a clean
clone with an empty build folder rebuilt every level and gave SIGNOFF PASS
on all four configurations, with the final DEFs of releases 1.0 to 1.2 at
their digests, and ``signoff run --release`` then passed with nothing open
on each configuration at commit ba95b80 in the project folder (run 031).

Since release 1.2 the following has changed, all for release 2.0:

- a bench patch that takes each clock's period from the run, with the
  held-AR reset case of design review R19, a probe of the first-tile
  latency, and the bad cases of R21 (run 027)
- the level ``ananke_rbs_2_0``: its locked limits, a configuration with
  ``[frozen]`` against release 1.2 (R22), a constraints patch at the
  grade's clocks, and the layout stages in a folder of their own, the
  floorplan kept from the base by ``CORE_AREA``
- the placed trial: setup paths by class, port budgets (R20), a global
  route with its usage map, the floorplan comparison against the base and
  the early sign-off run (run 028)
- the sign-off modes moved from the shared part into each configuration
- the layout of 2.0 through clock trees, repair, routing, fill and GDS with
  the stages of the base, and its spare clusters taken at placement with a
  clock gate, a strong buffer and a delay cell in each (run 030)
- the routing stage judges overflow on the route after repair, which
  detailed routing follows, after the router had written the first route's
  markers again into that route's report; it writes that route's usage map
- path classes on the routed layout (``make RELEASE=2_0 final_paths``),
  and the clock report, views and pictures of a level with its own
  constraints and folder
- the utilization figure leaves the spare cells out, as the plan's basis
  does, and prints them apart
- ``make signoff`` signs off release 2.0 after 1.2, with the latency probe
  among its own checks, and CI runs the 2.0 latency probe

``make RELEASE=2_0`` builds release 2.0 through its GDS, and ``make
RELEASE=2_0 final_paths`` reports its setup paths by class on the routed
layout with the worst path from the credit count. ``make RELEASE=2_0
trial`` reports its setup paths by class and its port budgets,
global-routes the placed layout for its usage map, compares its floorplan
and grid with the base's, and runs the SLVT share, the utilization, the
early sign-off run and the frozen check on the placed DEF. ``make
RELEASE=2_0 latency_probe`` holds each contention-free first tile to 10
cycles from inside the block, and ``make RELEASE=2_0 period_cases`` runs
the bad cases of the clock periods. With ``RELEASE=2_0``, ``make views``
and ``make views_check`` write and read the views of release 2.0, in
``build/ananke_rbs/release_2_0/views``.

5.2 Targets
-----------

The targets of the 1 GHz grade against the measured figures of release
2.0 are given in the following table, beside those of release 1.2. The
figures of 2.0 come from run 030 at commits 01202d0 to 8a1769a, all on the
layout whose final DEF is 36666e9c...40df, and were made again by the
clean run 031; those of 1.2 from run 024.

====================================  ==============  ====================  ====================
Target                                Limit           2.0 (run 030)         1.2 (run 024)
====================================  ==============  ====================  ====================
Sign-off command, func and shift      SIGNOFF PASS    PASS, 30 checks       PASS, 29 checks
clk_core / clk_mc period              grade's clocks  1.000 / 0.900 ns      1.111 / 1.000 ns
Setup slack, all modes and corners    0 or more       +32.6 ps              +130.6 ps
Hold slack, all modes and corners     0 or more       +12.6 ps              +7.3 ps
Throughput (beats per kcycle)         1,000           1,000                 1,000
First-tile latency (latency probe)    10 clk_core     9 cycles              not probed
Insertion delay, clk_core, SS         350 ps          285.0 ps (func),      289.3 ps (func),
                                                      289.6 ps (shift)      293.1 ps (shift)
Insertion delay, clk_mc, SS           350 ps          237.2 ps              234.7 ps
Skew, clk_core / clk_mc, SS           80 ps           21.0 / 9.5 ps         23.7 / 5.4 ps
Clock-pin slew, TT                    60 ps           49.9 ps               43.0 ps
Port paths inside, req/ret and AXI    about 490 and   405.4 and 361.1 ps    -
                                      400 ps
Frozen against release 1.2            pass            7 of 7 items          -
Idle standard-cell power ratio, SS    15%             3.62%                 4.32%
Power of the workload, SS             -               75.8 mW               67.9 mW
SLVT share of cells                   32%             1.3%                  3.1%
Static IR drop, VDD / VSS, SS         2.5%            2.16% / 2.20%         1.93% / 1.96%
Macro power for the drop, per macro   3.4 / 2.3 mW    3.4 / 2.3 mW          3.0 / 2.0 mW
Global route overflow                 none            none (after repair)   none
Die area                              18,470 to       18,475.8 um2          18,475.8 um2
                                      18,480 um2
Utilization, placed, plan basis       54%             55.20%                55.3%
Scan chains shifted                   8               8                     8
Control outputs unknown after reset   0               0                     0
Clock gates closed at idle (RTL)      every run       12 of 12 runs         12 of 12 runs
Coverage, lines and branches          90%             100%                  100%
Mutants caught, all / control         85% / 70%       97% / 100%            97% / 100%
Synthesized cells (ceiling)           100,000         32,514                32,741
Placed standard cells (plan)          about 50,000    41,712                41,773
Spare cells                           about 1%        504 in 36 clusters    409 of 451 left
Views against sign-off, worst slack   20 ps           1.2 ps setup,         -
                                                      0.8 ps hold
====================================  ==============  ====================  ====================

The utilization of 2.0 leaves out its 504 spare cells, which stand beside
the planned netlist; with them it is 55.56%. The macro power for the drop
is the locked figure of each grade, for each 256x64 macro and for each
two-clock macro. The first-tile latency is held by the latency probe of
the 2.0 bench patch, an own check; the sign-off bench holds the latency at
the AR port only.

5.3 Closed and open
-------------------

The following items were closed in release 2.0:

- the grade's layout routed, filled and streamed to GDS, with SIGNOFF PASS
  at 1.000 / 0.900 ns and every own check (run 030)
- the credit path of the placed trial (-9.5 ps): repair's Vt swaps on the
  subtraction into ``iss_room`` and a BUFx12f at the head of the
  ``issue_fire`` broadcast give it +136.5 ps on the routed layout, so the
  RTL patch held in reserve was not needed (run 030)
- the port budgets with the built trees, R20 (run 030)
- the frozen check against release 1.2 on the final DEF, R22 (run 030)
- the grade's spare mix, 36 clusters with a clock gate, a strong buffer and
  a delay cell each (run 030)

The following items stayed open at the release, besides those of the 1.x
levels that apply to it:

- The sign-off bench holds the latency at the AR port only (13 clk_core
  and 6 clk_mc cycles after acceptance), which leaves this RTL about two
  clk_core cycles, so a copy with a first tile at 11 cycles passes it
  (run 027, design review R21). The first-tile latency of 10 core cycles is
  held by the latency probe of the 2.0 bench patch, an own check that
  reads inside the block and that ``make signoff`` and CI run for release
  2.0 (9 cycles, run 030). Sign-off itself does not run the probe.
- The setup margin of 2.0 is +32.6 ps at sign-off, a quarter of that of
  1.2, with the worst path in the queue's read address. The first global
  route after the clock trees overflowed two gcell edges by one track with
  the spares in place, and the route after repair cleared them (run 030),
  so the zero overflow of 2.0 is as thin as that of 1.0.
- The worst hold slack of 2.0 is 12.6 ps, in shift mode at FF.

5.4 Sign-off runs
-----------------

Run 030 signed off the level with ``--record`` (29 checks) and then in a
whole run (SIGNOFF PASS, 30 checks). The clean clones of runs 031 and 035
gave SIGNOFF PASS with 29 checks, and the release runs of 031 (commit
ba95b80) and 035 (commit 7396454) with 30 checks. Run 029 showed, before
the layout was routed, that releases 1.0 to 1.2 still rebuild and sign off
after the groundwork of 2.0, and that 2.0 builds through placement from a
clean clone.

5.5 Pictures
------------

The routed layout of release 2.0 is shown in the following picture.

.. image:: images/release_2_0_layout.png
   :width: 100%
   :alt: Routed layout of release 2.0 with its clock regions, macros, clock gates and spare cells

The picture shows the routed layout of release 2.0 (run 030) on the
same die, drawn in the same way as that of release 1.2, with its 36 spare
clusters. ``make RELEASE=2_0 layout_image`` draws it, and the regions and
the usage map of its route after repair are
``doc/images/release_2_0_regions.png`` and
``doc/images/release_2_0_congestion.png``. ``make RELEASE=2_0
layout_image regions_image congestion_image`` draws all three
(``doc/images/release_2_0_*.png``), and the usage map of the placed trial
is ``doc/images/release_2_0_trial_congestion.png`` (run 028).

6 Release 1.3
=============

6.1 Changes
-----------

Release 1.3 of the block is commit 7396454. It is release 1.2 with less
standard-cell power at the same clocks, function, ports, pins, pin order,
die, upper power grid and clock insertion delay, so that it takes the
place of 1.2 in a chip without a change to the chip's clock trees
(Ananke-RBS design plan, section 13). Its layout is built again from
synthesis on the base's floorplan, with 312 leaf clock gates inferred by
synthesis below the regional gates and two passes of leakage recovery
(runs 033 and 034). Against release 1.2, measured in one run of the power
script, the workload's standard-cell power is 27.4% lower and their
leakage 70.5% lower, and the mean insertion of each domain stays within
7.2 ps. ``signoff run signoff/ananke_rbs_1_3.toml`` gave SIGNOFF PASS with
29 checks before its record, with the frozen check against release 1.2,
and the clock report and every own check passed, the power targets among
them (run 034). The clean build and release runs of run 035 are given in
section 1.1.

Since release 2.0 the following has changed, all for release 1.3:

- synthesis infers leaf clock gates for a level that names a gate cell,
  with exceptions by name, and writes hints for the equivalence job
- the level ``ananke_rbs_1_3``: its configuration with ``[frozen]`` against
  release 1.2, the scan stage putting every clock gate's SE on scan_en,
  leaf gates sized on LVT, repair to a setup margin, and leakage recovery
  (``flow/recover.tcl``) after repair and on the routed layout
- the power report by group, clock region and threshold, and the power
  targets of 1.3 judged against the routed layout of 1.2 in one run
  (``make RELEASE=1_3 power_targets``)
- the clock report follows both levels of gates, fails a sink in the wrong
  region and a port register behind a leaf gate, holds port registers to
  30 ps of the mean, and holds 1.3's mean insertion to 1.2's
- the clock-gate SE check on every level, and the spare mix check of 1.3
  against release 2.0
- leaf gate enables as a path class of their own
- ``make signoff`` signs off release 1.3 after 2.0, and CI synthesizes it

``make RELEASE=1_3`` builds release 1.3 through its GDS, ``make
RELEASE=1_3 power_report`` reports a layout's standard-cell power by group,
region and threshold, and ``make RELEASE=1_3 power_targets`` judges 1.3
against the layout of 1.2. The trial, path, view and picture targets of
2.0 serve 1.3 too.

6.2 Targets
-----------

The targets of release 1.3 against its measured figures are given in the
following table, beside those of release 1.2. The figures of 1.3 come from
run 034 on the layout whose final DEF is 69d8988e...6b0e, the power
figures of both from one run of the power script, and the other figures of
1.2 from run 024.

====================================  ==============  ====================  ====================
Target                                Limit           1.3 (run 034)         1.2 (run 024)
====================================  ==============  ====================  ====================
Sign-off command, func and shift      SIGNOFF PASS    PASS, 29 checks       PASS, 29 checks
Frozen against release 1.2            pass            7 of 7 items          -
Workload standard-cell power, SS      20% below 1.2   9.37 mW (-27.4%)      12.90 mW
Standard-cell leakage, SS             25% below 1.2   0.098 mW (-70.5%)     0.331 mW
Idle standard-cell power, SS          1.2's or less   0.249 mW              0.553 mW
Idle ratio (power script)             15%             2.66%                 4.29%
Mean insertion, func, clk_core        281.2 / 164.0   288.4 / 169.9 ps      281.2 / 164.0 ps
SS / FF                               +- 10 ps
Mean insertion, func, clk_mc SS / FF  231.4 / 137.9   230.1 / 136.7 ps      231.4 / 137.9 ps
                                      +- 10 ps
Insertion delay, clk_core, SS         350 ps          301.1 ps (func),      289.3 ps (func),
                                                      305.5 ps (shift)      293.1 ps (shift)
Skew, clk_core / clk_mc, SS           80 ps           35.6 / 9.5 ps         23.7 / 5.4 ps
Port registers from the mean          30 ps           15.4 ps               -
Setup slack, SS func                  +50 ps          +56.1 ps              +130.6 ps
Hold slack, all modes and corners     0 or more       +7.7 ps               +7.3 ps
Leaf clock gates, registers behind    banks of 8+     312, 3,076            -
Register clock edges removed          -               40.3%                 0%
SLVT share of cells                   32%             0.2%                  3.1%
Static IR drop, SS                    2.5%            1.95%                 1.93% / 1.96%
Global route overflow                 none            none (after repair)   none
Utilization, placed, plan basis       54%             53.57%                55.3%
Scan chains shifted                   8               8 (run 035)           8
Control outputs unknown after reset   0               0 (run 035)           0
Clock gates closed at idle (RTL)      every run       12 of 12 (run 035)    12 of 12 runs
Spare clusters with 2.0's mix         every region    32 of 32              -
Views against sign-off, worst slack   20 ps           1.2 ps setup,         -
                                                      2.3 ps hold
Placed standard cells (plan)          about 50,000    38,651                41,773
====================================  ==============  ====================  ====================

The utilization of 1.3 was measured on the placed trial (run 033) and by
the own check of the clean build (run 035), since the own checks of run
034 stopped when the disk filled. The own check of run 035 reads an idle
ratio of 2.73%, because it counts the spare cells. The clk_mc insertion of
1.3 at SS is 222.2 to 231.6 ps, and its worst clock-pin slew 50.8 ps at SS
(run 034). The record of run 034 (``runs/signoff.csv``) gives a die area of
18,475.8 um2 and 1,000 beats per kcycle, and synthesis gave 29,549 cells
(run 033).

6.3 Closed and open
-------------------

The following items were closed in release 1.3:

- the low-power layout of the 900 MHz grade routed, filled and streamed to
  GDS, with SIGNOFF PASS at 1.111 / 1.000 ns and the frozen check against
  release 1.2 (run 034)
- the power targets against release 1.2 in one run of the power script,
  and the standard cells' own leakage as the baseline, R23 (runs 032 and
  034)
- the mean insertion of each domain within 10 ps of release 1.2's, R24,
  and the clock report through both levels of gates, R25 (run 034)
- the spares left out of leakage recovery, every cluster with 2.0's mix,
  R26 (run 034)

The following items stayed open at the release, besides those of the
earlier levels that apply to it:

- Four banks whose RTL writes a shared load enable got no leaf gate:
  ``u_window.entry[n].burst``, ``u_window.open_row``, ``u_issue.ar_words``
  and ``u_intake.slot_table`` (1,184 registers). Synthesis found their
  enables late; the first three load from the issue stage, whose paths keep
  about +57 ps after recovery, and a gate needs its enable one subtree
  earlier than its registers' clock (run 033). The power targets are met
  without them.
- The project's equivalence job (``make RELEASE=1_3 equiv``) gives no proof
  for the netlist of release 1.3: it ends inconclusive (exit 2) in every
  mode tried, while it proves the singly gated netlist of 1.2 in seconds.
  Sign-off's ``rtl`` and ``equiv`` checks of the level pass (run 034).
- Leakage recovery spends the setup margin down to its floor, so many path
  classes of 1.3 sit near +55 ps at SS, and a later metal fix has about
  6 ps over the +50 ps target. The clock tree of 1.3 saves only 5.6% of its
  power, since the tree builder sized the leaf gates up to x8, and the skew
  of clk_core grew from 23.7 to 35.6 ps.

6.4 Sign-off runs
-----------------

Run 034 signed off the level with ``--record`` (SIGNOFF PASS, 29 checks).
The clean clone of run 035, at commit 93a45ee, gave SIGNOFF PASS with 29
checks, and its release run at commit 7396454 SIGNOFF PASS with 30 checks.
Runs 032 and 033 are the power baseline of release 1.2 and the placed
trial.

6.5 Pictures
------------

The routed layout of release 1.3 is shown in the following picture.

.. image:: images/release_1_3_layout.png
   :width: 100%
   :alt: Routed layout of release 1.3 with its clock regions, macros, leaf clock gates and spare cells

The picture shows the routed layout of release 1.3 (run 034), drawn in the
same way as that of release 1.2, with its 32 spare clusters and a white
dot on each of its 312 leaf clock gates. ``make RELEASE=1_3 layout_image``
draws it, and the regions and the usage map of its route after repair are
``doc/images/release_1_3_regions.png`` and
``doc/images/release_1_3_congestion.png``. The usage map of the placed
trial is ``doc/images/release_1_3_trial_congestion.png`` (run 033).

7 Release 3.0
=============

7.1 Changes
-----------

Release 3.0 of the block is commit 09f39a7. It is release 1.3 laid out
again in a die of 190.08 x 87.48 um, 9.72 um shorter, for a derivative
chip whose row of blocks is shorter (Ananke-RBS design plan, section 14).
The south edge keeps its length and every pin on it, and the north pins
keep their order and x positions and move down with the edge. Its sources
are those of release 1.3 with no patch of its own, and its layout is built
again from synthesis on a floorplan of its own, frozen on a placed trial
whose route after the clock trees ended without overflow (run 037). No
outline 10% smaller can hold the mission's utilization of 54%, so release
3.0 has its own die area of 16,623 to 16,633 um2 and keeps every other
target of the mission and the power targets of release 1.3. ``signoff run
signoff/ananke_rbs_3_0.toml --record`` gave SIGNOFF PASS with 29 checks,
with the frozen check against release 1.3, and the clock report and every
own check passed, the power targets, spare mix and pin check among them
(run 038).

Since release 1.3 the following has changed, all for release 3.0:

- the locked limits of the derivative, those of the 1.x grade with a die
  area of 16,623 to 16,633 um2
- the pin check, which holds every south pin of a layout to the layer,
  shape and x of a reference layout and the north pins to its order, and
  rejects a south pin moved by one track, a pin on another layer and two
  north pins swapped
- the power script measures a second layout beside the new one in the same
  run and windows, so that 1.3 stands beside 3.0 while the targets are
  judged against 1.2
- the floorplan check holds a level with a core of its own to that box and
  its own utilization, reports a lifted south macro row and a macro off
  the M4 pitch, and keeps the spare flops out of the chains by name
- reports of the first global route after the trees by layer, net class
  and region, the usage of two layouts side by side with wires per gcell
  (``scripts/usage_compare.py``), and path classes on a layout with trees
  before routing
- the level ``ananke_rbs_3_0``: its configuration with ``[frozen]``
  against release 1.3 (ports and pin order) and bump sites of its own, its
  floorplan (macros placed first, the window guide at 1.3's area, the FIFO
  row 2.16 um up over a corridor free of cells with the M6 straps kept over
  it, strips of 6 um at the macros' inner ends, the size band on the M4
  pitch), a global-route reserve of 15% on M6 and M7, and hold repair on
  global routes to 30 ps
- the trial of 3.0, routed after the clock trees as the routing stage
  routes it, and a picture of the floorplan
- leakage recovery on the routed layout moves back a cell whose move
  drives a pin over its slew limit, and release 1.3 still rebuilds to its
  DEF digest (run 038)
- ``make signoff`` signs off release 3.0 after 1.3, with the power
  targets, spare mix and pin check among its own checks, and CI places it
  and runs its floorplan check and early sign-off run

``make RELEASE=3_0`` builds release 3.0 through its GDS. ``make
RELEASE=3_0 trial`` runs the floorplan check, the pin check, the path
classes before and after the trees, the route after the trees with its
usage map, the SLVT share, the utilization, the early sign-off run and the
frozen check on the placed layout. ``make RELEASE=3_0 pin_check`` holds a
layout's edge pins to those of release 1.3, and ``make RELEASE=3_0
power_targets`` judges 3.0 against the layout of 1.2 with 1.3 beside it.
With ``RELEASE=3_0``, ``make views`` and ``make views_check`` write and
read the views of release 3.0, in ``build/ananke_rbs/release_3_0/views``.

7.2 Targets
-----------

The targets of release 3.0 against its measured figures are given in the
following table, beside those of release 1.3. The figures of 3.0 come from
run 038 on the layout whose final DEF is 522cb165...faf1, the power
figures of both from one run of the power script, and the other figures
of 1.3 from run 034.

====================================  ======================  ====================  ====================
Target                                Limit                   3.0 (run 038)         1.3 (run 034)
====================================  ======================  ====================  ====================
Sign-off command, func and shift      SIGNOFF PASS            PASS, 29 checks       PASS, 29 checks
Frozen against release 1.3            pass                    2 of 2 items          -
South pins at 1.3's layer, shape, x   669                     669 of 669            -
North pins in 1.3's order             24                      24, 9.72 um lower     -
Die area                              16,623 to 16,633 um2    16,628.2 um2          18,475.8 um2
Workload standard-cell power, SS      20% below 1.2's         9.13 mW (-29.2%)      9.37 mW (-27.4%)
                                      12.90 mW
Standard-cell leakage, SS             25% below 1.2's         0.115 mW (-65.2%)     0.098 mW (-70.5%)
                                      0.331 mW
Idle standard-cell power, SS          1.2's 0.553 mW or less  0.262 mW              0.249 mW
Idle ratio (power script)             15%                     2.87%                 2.66%
Insertion delay, clk_core, SS         350 ps                  297.6 ps (func),      301.1 ps (func),
                                                              302.5 ps (shift)      305.5 ps (shift)
Insertion delay, clk_mc, SS           350 ps                  229.1 ps              231.6 ps
Mean insertion, func, clk_core SS/FF  published               285.0 / 167.0 ps      288.4 / 169.9 ps
Mean insertion, func, clk_mc SS/FF    published               226.6 / 134.0 ps      230.1 / 136.7 ps
Skew, clk_core / clk_mc, SS           80 ps                   30.2 / 11.2 ps        35.6 / 9.5 ps
Port registers from the mean          30 ps                   11.4 ps               15.4 ps
Clock-pin slew, TT                    60 ps                   44.4 ps               -
Setup slack, SS func                  +50 ps                  +55.4 ps              +56.1 ps
Hold slack, all modes and corners     0 or more               +23.3 ps              +7.7 ps
Leaf clock gates, registers behind    banks of 8+             312, 3,076            312, 3,076
Register clock edges removed          -                       40.35%                40.35%
SLVT share of cells                   32%                     0.7%                  0.2%
Static IR drop, VDD / VSS, SS         2.5%                    2.00% / 2.03%         1.95%
Global route overflow                 none                    none (after the       none (after repair)
                                                              trees and after
                                                              repair)
Utilization, floorplan basis          58.7% +- 1.5            58.7%                 52.6%
Utilization, placed, plan basis       59.8% +- 1.5            59.79%                53.57%
Scan chains shifted                   8                       8                     8 (run 035)
Control outputs unknown after reset   0                       0                     0 (run 035)
Clock gates closed at idle (RTL)      every run               12 of 12 runs         12 of 12 (run 035)
Clock gates' SE on scan_en            every gate              317 gates             -
Spare clusters with 2.0's mix         every region            32 of 32              32 of 32
Views against sign-off, worst slack   20 ps                   0.6 ps setup,         1.2 ps setup,
                                                              1.7 ps hold           2.3 ps hold
====================================  ======================  ====================  ====================

The power figures come from one run of the power script on the routed
layouts of 1.2, 1.3 and 3.0, with the bench and windows of 1.2 for all
three (``make RELEASE=3_0 power_targets``). The mean insertion of 3.0 is
published for the derivative chip and is not held to that of another
release. Utilization on the floorplan's basis counts the scan netlist,
taps and macros, and on the plan's basis the placed cells without the
spares, and the mission's 54% stays the target of the 2:1 outline of
releases 1.x and 2.0. The own check of run 038 reads an idle ratio of
2.95%, because it counts the spare cells. The views were written and read
back on the layout of run 038 after its sign-off. Synthesis gave 29,540
cells, the netlist of release 1.3, and sign-off counted 40,281 placed
cells, 317,767 um of wire on M2 to M7 and none on M8 or M9, 0 DRC and 0
router violations, and 1,000 beats per kcycle.

7.3 Closed and open
-------------------

The following items were closed in release 3.0:

- the derivative's layout routed, filled and streamed to GDS, with SIGNOFF
  PASS at 1.111 / 1.000 ns in the die of 190.08 x 87.48 um and the frozen
  check against release 1.3 (run 038)
- the routing demand of the shorter outline, R27: three floorplans judged
  by the route after the trees (3, 21 and no edges over), the third
  frozen, and the route after repair of the release without overflow
  (runs 036, 037 and 038)
- the channel between the FIFO row and the size band, R28, with no gcell
  of it full after the trees (run 037)
- the static drop with 10 feed points a rail, 2.03% with the M6 straps kept
  over the lifted FIFO row, against 5.85% without them (run 038)
- the hold miss of scan_in[6] at FF in shift mode (-0.07 ps), mended by
  hold repair on global routes to 30 ps (run 038)
- the 5 pins at 339.8 ps of slew left by leakage recovery on the routed
  layout, which now moves such a cell back (run 038)
- the south pins held to release 1.3's layer, shape and x and the north
  pins to its order by the pin check (run 038)

The following items stayed open at the release, besides those of the
earlier levels that apply to it:

- The window's horizontal demand per gcell after the trees is 1.7% above
  that of release 1.3 (8.92 against 8.77 wires), against the plan's target
  of no rise, and ``--window-limit`` of the usage comparison fails on it
  (run 037). The route after repair ended without overflow.
- The project's equivalence job was not run on release 3.0. It ends
  inconclusive on the doubly gated netlist of release 1.3, which 3.0
  shares, while sign-off's ``rtl`` and ``equiv`` checks of the level pass
  (run 038).
- The standard-cell leakage is 18% above that of release 1.3 in the same
  run (0.115 against 0.098 mW), because leakage recovery in the shorter
  core kept more LVT and SLVT cells (SLVT leakage 0.022 against 0.007
  mW). It stays 65.2% below that of release 1.2.
- The worst hold slack, +23.3 ps at FF in func mode, rests on hold repair
  on global routes to 30 ps. The extracted wires took up to 20 ps from the
  scan_in paths into leaf-gated banks, and with a margin of 20 ps the path
  of scan_in[6] missed hold (run 038).
- The derivative chip feeds each rail through 10 bumps in two rows instead
  of 15, and the block's drop of 2.03% leaves 2.9 mV of the 2.5% limit to
  the chip's supply and bumps.
- Four banks whose RTL writes a shared load enable have no leaf gate
  (1,184 registers), as in release 1.3, since the netlist is the same.
- Leakage recovery spends the setup margin down to its floor, so a later
  metal fix has about 5 ps over the +50 ps target (+55.4 ps). The skew of
  clk_core at SS is 30.2 ps against 23.7 ps in release 1.2.

7.4 Sign-off runs
-----------------

The sign-off runs of release 3.0 are given in the following table.

===  =======  =============================================  =========================
Run  Commit   Run                                            Result
===  =======  =============================================  =========================
038  a383cd5  ``signoff run --record`` in the project        SIGNOFF PASS, 29 checks
              folder
039  a383cd5  ``make signoff`` from a clean clone            SIGNOFF PASS, 29 checks
039  09f39a7  ``signoff run --release``                      SIGNOFF PASS, 30 checks
===  =======  =============================================  =========================

Run 036 read the first route of release 1.3 after the trees by class, and
run 037 judged the three floorplans of release 3.0 on their placed trials.
Run 038 also records the three builds before that of the release, which
ended on a hold miss, on the static drop and on pin slew.

7.5 Pictures
------------

The floorplan of release 3.0 is shown in the following picture.

.. image:: images/release_3_0_floorplan.png
   :width: 100%
   :alt: Floorplan of release 3.0 with its region guides, macros, placement blockages and M6 straps

The picture shows the frozen floorplan of run 037 on the die of 190.08 x
87.48 um, drawn from the layout with its power grid. The region guides
are named, and the macros are drawn with the blockages of their pin
channels and inner ends. The FIFO row stands 2.16 um above the core's
south edge, and the M6 straps, drawn in blue, run over it. ``make
RELEASE=3_0 floorplan_image`` draws it.

The routed layout of release 3.0 is shown in the following picture.

.. image:: images/release_3_0_layout.png
   :width: 100%
   :alt: Routed layout of release 3.0 with its clock regions, macros, leaf clock gates and spare cells

The picture shows the routed layout of release 3.0 (run 038), drawn in the
same way as that of release 1.3, with its 32 spare clusters and a white
dot on each of its 312 leaf clock gates. ``make RELEASE=3_0 layout_image``
draws it.

The clock regions of the routed layout are shown in the following
picture.

.. image:: images/release_3_0_regions.png
   :width: 100%
   :alt: Registers of release 3.0 by clock region, with the macros, spare clusters and clock roots

The picture shows the registers of the layout of run 038 coloured by
clock region and named, with the macros, the spare clusters and the clock
roots and gates below the clock pins. ``make RELEASE=3_0 regions_image``
draws it.

The usage of the route after repair, which detailed routing follows, is
shown in the following picture.

.. image:: images/release_3_0_congestion.png
   :width: 100%
   :alt: Usage per gcell of the route after repair of release 3.0, horizontal and vertical layers

The picture shows the usage against capacity per gcell and direction of
the route after repair of run 038, which ended without overflow. ``make
RELEASE=3_0 congestion_image`` draws it.

The usage of the route after the clock trees on the placed trial is shown
in the following picture.

.. image:: images/release_3_0_trial_congestion.png
   :width: 100%
   :alt: Usage per gcell of the route after the clock trees of release 3.0, horizontal and vertical layers

The picture shows the route after the trees of the frozen floorplan (run
037), which ended without overflow. No gcell of the channel between the
FIFO row and the size band is full, and the fullest gcells are those that
release 1.3 has too, beside the queue RAM's pins, east of the FIFO row and
in the window's south part. ``make RELEASE=3_0 trial_image`` draws it.

8 Release 4.0
=============

8.1 Changes
-----------

Release 4.0 of the block is commit 8e7bbc4. It is release 1.3 with the
credit loop doubled, for a chip whose memory controller answers within
about 100 ns (Ananke-RBS design plan, section 15): a read-data FIFO of
128 beats in four ``fakeregfile_128x64`` two-clock register files in
place of the four ``fakeregfile_64x64``, 128 beats (64 bursts) of credit
and 64 in-flight records. It returns at full rate while the controller
answers within 124.1 ns, and at 1,000 beats per kcycle with a controller
latency of 95 to 105 clk_mc cycles, where release 1.3 gives 629. Clocks,
packets, ports, pins, pin order, die, upper power grid and clock
insertion stay those of release 1.3, so that 4.0 takes 1.3's place in a
chip with a slower memory path. Up to 64 reads may be outstanding on AXI,
which the controller must accept (Ananke-RBS interface specification,
sections 8, 10 and 11; Ananke-RBS integration notes, section 16).

Its sources are those of release 1.3 with the three patches of
``eco/release_4_0``: the RTL patch, in which only the counts that the
loop's depth bounds gain a bit (issue and pop counts and the credit test,
the AXI side's outstanding and discard counts, the cut count, the record
pointers, the error-flag index and the FIFO pointers with their
synchronizers), the bench patch and the design file patch (run 040). Its
layout is built again from synthesis on a floorplan of its own, frozen on
a placed trial whose route after the clock trees ended without overflow
(run 041). ``signoff run signoff/ananke_rbs_4_0.toml --record`` gave
SIGNOFF PASS with 29 checks, with the frozen check against release 1.3,
and the clock report and every own check passed (run 042).

Since release 3.0 the following has changed, all for release 4.0:

- the locked limits of release 4.0, those of the 1.x grade with the macro
  power of its macros
- the level ``ananke_rbs_4_0``: its configuration with ``[frozen]``
  against release 1.3 (ports, pins, pin order, outline, M8, M9 and V8) and
  a goal of 1,000 beats per kcycle on ``latency_100ns``, and its design
  file patch with the 128x64 register file
- the bench patch of 4.0 on the released bench: the loop's depth as one
  constant, the long-latency run's rate at 128 beats with 64 bursts out,
  the run ``latency_100ns``, ``idle`` and ``latency`` in one run, and the
  cases at the new limits as parts of released runs, each seen to fail on
  a planted fault (``tests/cases/release_4_0_*``)
- the floorplan script and check find the macros by instance name, since
  the FIFO RAMs of 4.0 share the queue RAM's master
- the floorplan of 4.0: release 3.0's lift of the FIFO row (2.16 um over a
  corridor free of cells, the M6 straps kept over it) and window guide
  (4,805 um2), strips of 3 um at the macros' inner ends, and the FIFO RAMs
  stepped east by 0 to 40 nm so that an M5 track lies 4 nm outside each
  pin edge
- placement spreading to 0.85 of the routing capacity, M6 and M7 reserve
  15% and hold repair on global routes to 30 ps for 4.0
- detailed routing of 4.0 keeps vias out of pins above M3 and the first
  two M5 tracks beside each FIFO RAM's pin edge free of wires; releases
  2.0, 1.3 and 3.0 rebuild through the changed route script to their
  digests
- the usage comparison takes named boxes and fails when a layout's
  horizontal wires per gcell in a region or box exceed a reference's, and
  the path classes report named groups (the records' read, the credit
  test and the widened counts)
- the power script publishes 4.0's power beside 1.3's in one run and
  judges the idle ratio, and ``make RELEASE=4_0 leaf_gate_banks`` lists
  the leaf-gated banks and those without a gate
- the copied constraints of a level take the date of their sources, so a
  second make of a laid-out level runs nothing
- ``make signoff`` signs off release 4.0 after 3.0 with its own checks
  (power beside 1.3, spare mix, latency probe), and CI runs its lock,
  design and bench checks and places it with its floorplan check and
  early sign-off run

``make RELEASE=4_0`` builds release 4.0 through its GDS. ``make
RELEASE=4_0 trial`` runs the floorplan check, the path classes before
and after the trees, the route after the trees with its usage map, the
SLVT share, the utilization, the early sign-off run and the frozen check
on the placed layout. ``make RELEASE=4_0 power_beside`` publishes its
power beside 1.3's and judges its idle ratio. With ``RELEASE=4_0``, ``make views`` and ``make
views_check`` write and read the views of release 4.0, in
``build/ananke_rbs/release_4_0/views``.

8.2 Targets
-----------

The targets of release 4.0 against its measured figures are given in the
following table, beside those of release 1.3. The figures of 4.0 come
from runs 040 to 043 on the layout whose final DEF is adbd8b93...a2cc,
the power figures of both from one run of the power script, and the other
figures of 1.3 from run 034.

====================================  ======================  ====================  ====================
Target                                Limit                   4.0 (runs 040-043)    1.3 (run 034)
====================================  ======================  ====================  ====================
Sign-off command, func and shift      SIGNOFF PASS            PASS, 29 checks       PASS, 29 checks
Frozen against release 1.3            pass                    7 of 7 items          -
Throughput, workload                  1,000 beats per kcycle  1,000                 1,000
Throughput at 95 to 105 clk_mc        1,000 beats per kcycle  1,000                 629 (RTL, run 040)
cycles of controller latency
First-tile latency (latency probe)    10 clk_core cycles      9                     -
Die area                              18,470 to 18,480 um2    18,475.8 um2          18,475.8 um2
Mean insertion, func, clk_core SS/FF  1.3's +- 10 ps          296.9 / 173.0 ps      288.4 / 169.9 ps
Mean insertion, func, clk_mc SS/FF    1.3's +- 10 ps          236.0 / 139.5 ps      230.1 / 136.7 ps
Insertion delay, clk_core, SS         350 ps                  315.8 ps (func),      301.1 ps (func),
                                                              319.4 ps (shift)      305.5 ps (shift)
Insertion delay, clk_mc, SS           350 ps                  237.5 ps              231.6 ps
Skew, clk_core / clk_mc, SS           80 ps                   40.6 / 10.5 ps        35.6 / 9.5 ps
Port registers from the mean          30 ps                   11.2 ps               15.4 ps
Clock-pin slew, TT / SS               60 ps                   41.7 / 49.8 ps        - / 50.8 ps
Setup slack, SS func                  +50 ps                  +51.3 ps              +56.1 ps
Hold slack, all modes and corners     0 or more               +21.7 ps              +7.7 ps
Workload standard-cell power, SS      published beside 1.3    9.78 mW (+4.3%)       9.37 mW
Standard-cell leakage, SS             published beside 1.3    0.116 mW (+18.7%)     0.098 mW
Idle standard-cell power, SS          published beside 1.3    0.265 mW (+6.3%)      0.249 mW
Idle ratio (power script)             15%                     2.71%                 2.66%
Leaf clock gates                      on the record bank      408; 2,240 record     312
                                                              registers behind 192
SLVT share of cells                   32%                     0.2%                  0.2%
Static IR drop, VDD / VSS, SS         2.5%                    1.48% / 1.53%         1.95%
Global route overflow                 none                    none (after the       none (after repair)
                                                              trees and after
                                                              repair)
DRC and router violations             0                       0 and 0               0 and 0
Utilization, floorplan basis          57.1%                   57.1%                 52.6%
Utilization, placed, plan basis       58.2% +- 1.5            58.19%                53.57%
Scan chains shifted                   8                       8                     8 (run 035)
Control outputs unknown after reset   0                       0                     0 (run 035)
Clock gates closed at idle (RTL)      every run               12 of 12 runs         12 of 12 (run 035)
Clock gates' SE on scan_en            every gate              413 gates             -
Spare clusters with 2.0's mix         every region            34 of 34              32 of 32
Coverage, lines and branches          90%                     100% and 100%         -
Mutants caught, all / control         85% / 70%               28 of 30 / 20 of 20   -
Views against sign-off, worst slack   20 ps                   2.9 ps setup,         1.2 ps setup,
                                                              1.4 ps hold           2.3 ps hold
====================================  ======================  ====================  ====================

The power figures come from one run of the power script on the routed
layouts of 1.3 and 4.0, with the bench and windows of 1.2 for both and
the macros left out (``make RELEASE=4_0 power_beside``). No power cut is
aimed at in 4.0, whose figures are published beside 1.3's. Utilization on
the floorplan's basis counts the scan netlist, taps and macros, and on
the plan's basis the placed cells without the spares; 4.0 has its own
target of 58.2% on the plan's basis, since its larger FIFO RAMs and
records leave less core to the standard cells (design review R30). The
own check of run 042 reads an idle ratio of 2.78%, because it counts the
spare cells. The views were written and read back on the layout of run
042 after its sign-off (run 043). Synthesis gave 31,696 cells in the
sign-off run, and sign-off counted 44,051 placed cells, 353,623 um of
wire on M2 to M7 and none on M8 or M9, 0 DRC and 0 router violations.

8.3 Closed and open
-------------------

The following items were closed in release 4.0:

- the derivative's layout routed, filled and streamed to GDS in the 1.x
  die, with SIGNOFF PASS at 1.111 / 1.000 ns, both throughput goals at
  1,000 beats per kcycle and the frozen check against release 1.3 (run
  042)
- the routing demand of the larger FIFO RAMs and the records, R29: three
  floorplans and eight placement settings judged by the route after the
  trees, the last without overflow, with 4.63 horizontal wires per gcell
  over the FIFO row and 6.29 in the return region against 3.0's 9.15 and
  6.35 (run 041)
- the utilization of the derivative, R30, on the plan's basis as its own
  figure, with the floorplan check rejecting a core one row short (run
  041)
- the widths that stay, R31: the AR crossing FIFO, ports, tile indices,
  window fields and record keep their widths, and a widened AR FIFO fails
  its bench part (run 040)
- the mean insertion held to 1.3's, R32: within 8.5 ps at SS and 3.1 ps
  at FF (run 042)
- the Gray pointer bounds of the constraints over every bit of the 8-bit
  FIFO pointers, R33 (run 042)
- the knot of write-data nets at the pin edge of FIFO RAM 3, cleared by
  the M5 keep-out beside each FIFO pin edge (run 042)
- the rule of the copied constraints, which made a second make of a
  laid-out level run synthesis again (run 044)

The following items stayed open at the release, besides those of the
earlier levels that apply to it:

- The overflow-free route after the trees rests on the placer spreading
  to 0.85 of the routing capacity; on the floorplan with the larger window
  guide the same setting left one edge over (run 041). The clean route
  rests on the M5 keep-out, the FIFO RAMs' step and vias kept out of pins
  above M3 (run 042).
- The window carries 9.15 horizontal wires per gcell after the trees,
  above 1.3's 8.77 and 3.0's 8.92; the plan set no target for it in 4.0
  (run 041).
- Setup slack is +51.3 ps against the +50 ps target, and the mean
  insertion of clk_core at SS is 8.5 ps above 1.3's against a tolerance
  of 10 ps, so a later metal fix has little room (run 042).
- The clk_mc side's outstanding and discard counts wrap at 128 reads,
  which needs a clk_core reset inside the flush of an earlier one and a
  controller holding reads for about 300 ns; release 1.x has the same
  corner at 64 reads (run 040).
- Mutant 15, FIFO slice 0's write clock inverted, survives: the word is
  written half a clk_mc cycle early and read only after the write pointer
  has crossed, so no bench of zero-delay simulation sees it (run 040).
- The standard-cell leakage is 18.7% above that of release 1.3 in the
  same run (0.116 against 0.098 mW), and the workload power 4.3% above.
- The project's equivalence job is not run on 4.0, as on 1.3 and 3.0,
  while sign-off's ``rtl`` and ``equiv`` checks of the level pass (run
  042).
- The reset sweeps fail a bad input only at their loop-full precondition,
  and the fault cases of the bench patch have no make target (run 040).

8.4 Sign-off runs
-----------------

The sign-off runs of release 4.0 are given in the following table.

===  =======  =============================================  =========================
Run  Commit   Run                                            Result
===  =======  =============================================  =========================
042  26f08c5  ``signoff run --record`` in the project        SIGNOFF PASS, 29 checks
              folder
043  26f08c5  ``signoff run --release`` in the project       SIGNOFF PASS, 30 checks
              folder
044  8e7bbc4  ``make signoff`` from a clean clone            SIGNOFF PASS, 29 checks
044  8e7bbc4  ``signoff run --release``                      SIGNOFF PASS, 30 checks
===  =======  =============================================  =========================

Run 040 ran the function checks of 4.0's sources, run 041 judged its
floorplans on their placed trials, and run 042 also records the detailed
routes before that of the release.

8.5 Pictures
------------

The floorplan of release 4.0 is shown in the following picture.

.. image:: images/release_4_0_floorplan.png
   :width: 100%
   :alt: Floorplan of release 4.0 with its region guides, macros, placement blockages and M6 straps

The picture shows the frozen floorplan of run 041 on the 1.x die, drawn
from the layout with its power grid. The FIFO row of four 128x64 register
files stands 2.16 um above the core's south edge, with the M6 straps over
it, and the size band runs whole along the north edge. ``make
RELEASE=4_0 floorplan_image`` draws it.

The routed layout of release 4.0 is shown in the following picture.

.. image:: images/release_4_0_layout.png
   :width: 100%
   :alt: Routed layout of release 4.0 with its clock regions, macros, leaf clock gates and spare cells

The picture shows the routed layout of release 4.0 (run 042), with its 34
spare clusters and a white dot on each of its 408 leaf clock gates.
``make RELEASE=4_0 layout_image`` draws it.

The clock regions of the routed layout are shown in the following
picture.

.. image:: images/release_4_0_regions.png
   :width: 100%
   :alt: Registers of release 4.0 by clock region, with the macros, spare clusters and clock roots

The picture shows the registers of the layout of run 042 coloured by
clock region and named, with the macros, the spare clusters and the clock
roots and gates below the clock pins. ``make RELEASE=4_0 regions_image``
draws it.

The usage of the route after repair, which detailed routing follows, is
shown in the following picture.

.. image:: images/release_4_0_congestion.png
   :width: 100%
   :alt: Usage per gcell of the route after repair of release 4.0, horizontal and vertical layers

The picture shows the usage against capacity per gcell and direction of
the route after repair of run 042, which ended without overflow. ``make
RELEASE=4_0 congestion_image`` draws it.

The usage of the route after the clock trees on the placed trial is shown
in the following picture.

.. image:: images/release_4_0_trial_congestion.png
   :width: 100%
   :alt: Usage per gcell of the route after the clock trees of release 4.0, horizontal and vertical layers

The picture shows the route after the trees of the frozen floorplan (run
041), which ended without overflow. ``make RELEASE=4_0 trial_image``
draws it.

9 Release 4.1
=============

9.1 Changes
-----------

Release 4.1 is release 4.0 with the reads outstanding on AXI bounded at
64 after any sequence of resets, for the chip of release 4.0 (Ananke-RBS
design plan, section 16). The AXI side presents a new AR only while the
bursts that the controller has accepted and not completed, counted with
the AR being presented, stay at or below 64, the loop's burst credits, so
the discard count is at most 64 in every case and the seven-bit counts
never wrap. In normal operation the core's credits bind first, so
throughput and first-tile latency are those of 4.0. After a clk_core reset
inside a flush, new ARs wait in the AR crossing FIFO until old bursts
return (Ananke-RBS interface specification, sections 8 and 11.3;
Ananke-RBS integration notes, section 17). Ports, pins, widths, macros,
clocks, crossings, die and clock trees are those of 4.0.

Its sources are those of release 4.0 with the two patches of
``eco/release_4_1``: the RTL patch, which changes only the AR load
condition of the axi unit with a term taken from registers, and the bench
patch with the AXI bound check of every run, the expectation of 64 reads
in ``reset_core_full``, the loop part ``slow_flush`` and the write-edge
probe (run 045). Its layout is a scripted functional ECO on the routed
database of release 4.0 (``flow/eco_bound.tcl``), which builds the bound
from ten spare cells of the axi region on the ``ar_wake`` leg of the load
logic, reroutes 21 nets with every other net held and changes no cell of
4.0 (run 046).

Since release 4.0 the following has changed, all for release 4.1:

- the level ``ananke_rbs_4_1``, with the locked limits of release 4.0,
  both throughput goals, the frozen check against 4.0's final DEF and the
  write-edge probe as an extra bench for coverage and mutants
- the ECO stage, its floor of +50 ps on the bound's and ``axi_arready``'s
  paths before routing, and its case with the floor raised
  (``make RELEASE=4_1 eco_bound_cases``)
- the flow model, whose controller holds reads without bound and whose
  invariants are the AXI bound and the discard count, with the variant of
  the 1.x and 4.0 rule refuted
- the make targets of the bench fault cases of 4.0 and 4.1
  (``make bench_cases_4_0 bench_cases_4_1``), the write-edge probe as an
  own check of 4.1, the spares in use in the spare mix, the AR bound
  group of the path classes, and the ECO cells in the layout picture

9.2 Targets
-----------

The targets of release 4.1 against its measured figures are given in the
following table, beside those of release 4.0. The figures of 4.1 come
from run 045 and, on its layout made again with the fill of 4.0 kept,
whose final DEF is 1245ca1c...04b4, from runs 048 and 049. Runs 046 and
047 gave the same figures on the first layout (1e165106...5e8e), whose
GDS differed from 4.0's in the LVT and SLVT implant layers of the fill
(design review R42). The power figures of both come from one run of the
power script, and the other figures of 4.0 from run 042.

====================================  ======================  ====================  ====================
Target                                Limit                   4.1 (runs 045-046)    4.0 (run 042)
====================================  ======================  ====================  ====================
Sign-off command, func and shift      SIGNOFF PASS            PASS, 29 checks       PASS, 29 checks
Frozen against release 4.0            pass                    9 of 9 items          -
Cells added, removed, resized, moved  0                       0, 0, 0, 0            -
Nets rerouted                         published               21                    -
Reads at the controller, bench        64                      64                    96 (run 040)
Throughput, workload                  1,000 beats per kcycle  1,000                 1,000
Throughput at 95 to 105 clk_mc        1,000 beats per kcycle  1,000                 1,000
cycles of controller latency
First-tile latency (latency probe)    10 clk_core cycles      9                     9
Setup slack, SS func                  +50 ps                  +51.3 ps              +51.3 ps
Setup, bound and axi_arready, SS      +50 ps                  +263.3 / +62.2 ps     - / +69.1 ps
Hold slack, all modes and corners     0 or more               +21.7 ps              +21.7 ps
Mean insertion, func, clk_core SS/FF  1.3's +- 10 ps          296.9 / 173.0 ps      296.9 / 173.0 ps
Mean insertion, func, clk_mc SS/FF    1.3's +- 10 ps          236.1 / 139.6 ps      236.0 / 139.5 ps
Insertion delay, clk_core, SS         350 ps                  315.8 ps (func),      315.8 ps (func),
                                                              319.4 ps (shift)      319.4 ps (shift)
Skew, clk_core / clk_mc, SS           80 ps                   40.6 / 10.6 ps        40.6 / 10.5 ps
Port registers from the mean          30 ps                   11.2 ps               11.2 ps
Clock-pin slew, TT / SS               60 ps                   41.7 / 49.8 ps        41.7 / 49.8 ps
Workload standard-cell power, SS      published beside 4.0    9.780 mW (+0.03%)     9.777 mW
Standard-cell leakage, SS             published beside 4.0    0.116 mW              0.116 mW
Idle standard-cell power, SS          published beside 4.0    0.265 mW              0.265 mW
Idle ratio (own check)                15%                     2.78%                 2.78%
SLVT share of cells                   32%                     0.2%                  0.2%
Static IR drop, VDD / VSS, SS         2.5%                    1.48% / 1.53%         1.48% / 1.53%
DRC and router violations             0                       0 and 0               0 and 0
Die area                              18,470 to 18,480 um2    18,475.8 um2          18,475.8 um2
Scan chains shifted                   8                       8                     8
Control outputs unknown after reset   0                       0                     0
Clock gates closed at idle (RTL)      every run               12 of 12 runs         12 of 12 runs
Clock gates' SE on scan_en            every gate              413 gates             413 gates
Spare clusters with 2.0's mix         every region            34 of 34, 10 cells    34 of 34
                                                              in use
Coverage, lines and branches          90%                     100% and 100%         100% and 100%
Mutants caught, all / control         85% / 70%               29 of 30 / 20 of 20   28 of 30 / 20 of 20
Views against sign-off, worst slack   20 ps                   2.9 ps setup,         2.9 ps setup,
                                                              1.4 ps hold           1.4 ps hold
====================================  ======================  ====================  ====================

The power figures come from one run of the power script on the routed
layouts of 4.0 and 4.1, with the bench and windows of 1.2 for both and the
macros left out (``make RELEASE=4_1 power_beside``). The ten spares of the
bound keep their names and are counted with the spares, so 0.0020 mW of
switching is left out of 4.1's standard-cell figure. The mutant figure of
4.1 counts the write-edge probe, an extra bench that sign-off leaves out
at a release, where the main bench alone catches 28 of 30. The setup of
``axi_arready`` is the AXI port class of the path classes, which lost
6.9 ps to the bound's loads on the outstanding count's nets (run 046).

9.3 Closed and open
-------------------

The following items were closed in release 4.1:

- the AXI bound after any sequence of resets: at most 64 reads at the
  controller and a discard count of at most 64, shown by the bench in
  every run, the parts ``reset_core_full`` and ``slow_flush``, which fail
  on 4.0's sources, and the flow model (runs 045 and 046)
- the released bench part that expected the defect, R34: 64 reads at the
  controller in 4.1 (run 045)
- the bound placed off the ``axi_arready`` leg, R35: no cell fed by it
  changes, and the stage holds +60.6 ps before routing against its floor
  (run 046)
- the bound check that counts across clk_core resets, R36, and the
  slow-controller case as a loop part, R37 (run 045)
- the surviving mutant of 4.0, FIFO slice 0's write clock inverted,
  caught on the sources of 4.0 and 4.1 by the write-edge probe (run 045)
- the fault cases of the 4.0 bench patch, which now have a make target,
  with those of 4.1 (run 045)
- the layout as a metal change of 4.0: made again with the fill of 4.0
  kept, its GDS differs from 4.0's in 12 metal and via layers and no other
  (``make RELEASE=4_1 masks_bound``, runs 048 and 049)
- the declaration: the clean build of all twelve levels at commit 9a0a733
  under the release bars, with 4.1's final DEF at its digest (run 050)

The following items stay open, besides those of release 4.0 that apply to
it:

- The chips that keep release 4.0 keep the corner at 128 reads; the
  integration notes, section 17.3, give the reset sequence that reaches it
  and how a system avoids it until each takes release 4.1.
- The write-edge probe binds into the design, which sign-off refuses in
  its main bench, so it runs as an own check and as an extra bench, which
  sign-off leaves out at a release.
- The AXI port class keeps +62.2 ps at SS after the ECO, and the design's
  worst path stays 4.0's +51.3 ps (run 046).
- The project's equivalence job is not run on 4.1, as on 3.0 and 4.0,
  and ends inconclusive on 1.3 and 1.3.1, while sign-off's ``rtl`` and
  ``equiv`` checks pass (runs 046 and 050).

9.4 Sign-off runs
-----------------

The sign-off runs of release 4.1 are given in the following table.

===  =======  =============================================  =========================
Run  Commit   Run                                            Result
===  =======  =============================================  =========================
046  7d6d586  ``signoff run`` in the project folder          29 passed, record failed
                                                             before the first
                                                             ``--record``
046  ce45ad5  ``signoff run --record`` in the project        SIGNOFF PASS, 29 checks
              folder
047  8e9f2f4  ``make signoff`` from a clean clone            25 passed, size, equiv,
                                                             gatesim and record failed
                                                             for want of files.synth
047  2f8d939  ``make RELEASE=4_1 signoff_level`` in the      SIGNOFF PASS, 29 checks
              same clone after the fix
047  2f8d939  ``signoff run --release`` in the project       SIGNOFF PASS, 30 checks
              folder
050  9a0a733  ``make signoff SIGNOFF_BARS=--release`` from   SIGNOFF PASS, 30 checks,
              a clean clone, the lock compared               nothing open
===  =======  =============================================  =========================

Run 045 ran the function checks of 4.1's sources, the model and the fault
cases. The clean build of run 047 made all eight final DEFs at their
digests, that of 4.1 equal to run 046's, and signed off the seven older
levels. Run 048 made 4.1 again with the fill of 4.0 kept, and run 049
signed that layout off with ``--record`` and ``--release`` (section 10.4).
The clean build of run 050 made it again at its digest (1245ca1c...04b4)
and signed it off under the release bars, which declared it.

9.5 Pictures
------------

The routed layout of release 4.1 is shown in the following picture.

.. image:: images/release_4_1_layout.png
   :width: 100%
   :alt: Routed layout of release 4.1 with the ten cells of its ECO ringed

The picture shows the routed layout of release 4.1 (run 049), that of 4.0
with the ten spare cells that the ECO took ringed in lime in the axi
region along the south edge. ``make RELEASE=4_1 layout_image`` draws it.

The cells of the ECO are shown closer in the following picture.

.. image:: images/release_4_1_eco_cells.png
   :width: 100%
   :alt: Close-up of the axi region of release 4.1 with the ECO's cells numbered and their gates listed

The picture shows spare clusters 2 (right) and 1 (left) of the axi
region, each cell of the bound numbered and listed under the cells with
its gate, spare and master. ``make RELEASE=4_1 eco_image`` draws it with
the picture above.

10 Releases 1.2.1, 2.1, 1.3.1 and 3.1
======================================

10.1 Changes
------------

Releases 1.2.1, 2.1, 1.3.1 and 3.1 are releases 1.2, 2.0, 1.3 and 3.0 with
the reads outstanding on AXI bounded at 32, the burst credits of their
loop, after any sequence of resets (Ananke-RBS design plan, section 17).
The AXI side presents a new AR only while the bursts that the controller
has accepted and not completed, counted with the AR being presented, stay
at or below 32, so the discard count is at most 32 in every case and the
six-bit counts never wrap. In normal operation the credits bind first, so
throughput and first-tile latency are those of the start. Each replaces
its start in the same chip, with its ports, pins, clocks, die, bumps and
clock trees, and release 1.2.1 also replaces releases 1.0 and 1.1
(Ananke-RBS interface specification, sections 1, 8 and 11.3; Ananke-RBS
integration notes, section 18).

Their sources are those of the start with the two patches of
``eco/release_1_2_1``: the RTL patch of the AR load condition, which is
that of release 4.1 at 32, and the bench patch with the bound check of
every run and the slow flush of ``reset_core`` (run 048). Each layout is
the ECO stage's on the routed database of its start: the bound is built
from spare cells of the axi region on the net that feeds ``ar_wake`` or
its complement to the load logic, 19 or 20 nets are routed again with
every other net held, the fill stays as placed, and no cell of the start
is added, removed, moved or resized (run 048). The GDS of each differs
from its start's in metal and via layers only.

Since release 4.1 the following has changed for these releases, and for
release 4.1, which is made again with the fill of 4.0 kept:

- the levels ``ananke_rbs_1_2_1``, ``ananke_rbs_2_1``, ``ananke_rbs_1_3_1``
  and ``ananke_rbs_3_1``, with the locked limits of their starts and the
  frozen check against the start's final DEF
- the ECO stage, which finds the net of ``ar_wake`` or its complement by
  its function in the start's netlist (``flow/ar_wake_net.py``), takes a
  six- or seven-bit count, keeps the start's fill, and builds a start of
  the 1.x ECO chain with the chain's own settings
- the level check ``make masks_bound``, the GDS comparison of every ECO
  level with its start
- the bench cases of 1.2.1 and 2.1 (``make bench_cases_1_2_1
  bench_cases_2_1``), and the benches of 1.2.1 and 2.1 in ``make check``

10.2 Targets
------------

The targets of the four releases against their measured figures are
given in the following table. The ECO figures come from run 048, and the
sign-off and own-check figures from run 049, on the final DEFs of section
1.2. Each target is that of the start, and each figure equals the start's
except where the table gives the start's beside it.

====================================  ==================  ==============  ==============  ==============  ==============
Target                                Limit               1.2.1           2.1             1.3.1           3.1
====================================  ==================  ==============  ==============  ==============  ==============
Sign-off, record / release            SIGNOFF PASS        29 / 30 checks  29 / 30 checks  29 / 30 checks  29 / 30 checks
Frozen against the start              pass                9 of 9          9 of 9          9 of 9          9 of 9
Cells added, removed, resized, moved  0                   0, 0, 0, 0      0, 0, 0, 0      0, 0, 0, 0      0, 0, 0, 0
Nets rerouted                         published           20              19              20              20
GDS layers that differ from the       metal and via       M2 to M7,       M2 to M7,       M2 to M7,       M2 to M6,
start's                               only                V1 to V6        V1 to V6        V1 to V6        V1 to V5
Reads at the controller, bench        32                  at most 32      at most 32      at most 32      at most 32
Throughput, workload                  1,000 beats per     1,000           1,000           1,000           1,000
                                      kcycle
First-tile latency (latency probe)    10 clk_core cycles  \-              9               \-              \-
Setup slack, SS func                  start's             +130.6 ps       +32.6 ps        +56.1 ps        +55.4 ps
Setup, bound / axi_arready, SS        +50 ps              +286.2 /        +215.3 /        +238.4 /        +177.3 /
                                                          +131.4 ps       +50.5 ps        +59.6 ps        +58.3 ps
Hold slack, all modes and corners     0 or more           +7.2 ps         +12.4 ps        +8.4 ps         +23.4 ps
Insertion, clk_core func, SS          start's             289.3 ps        285.0 ps        301.1 ps        297.6 ps
Workload standard-cell power, SS      beside the start    +0.02%          +0.03%          +0.04%          +0.06%
Idle ratio (own check)                15%                 4.31%           3.62%           2.73%           2.94%
Static IR drop, SS                    2.5%                1.96%           2.20%           1.95%           2.03%
DRC and router violations             0                   0 and 0         0 and 0         0 and 0         0 and 0
Coverage, lines and branches          90%                 100% and 100%   100% and 100%   100% and 100%   100% and 100%
Mutants caught, all / control         85% / 70%           29 of 30 /      29 of 30 /      29 of 30 /      29 of 30 /
                                                          20 of 20        20 of 20        20 of 20        20 of 20
Views against sign-off, worst slack   22.2 ps (2.0: 20    12.6 / 2.6 ps   1.2 / 1.0 ps    1.2 / 2.7 ps    0.4 / 0.2 ps
setup / hold                          ps)
====================================  ==================  ==============  ==============  ==============  ==============

The power figures come from one run of the power script on the routed
layouts of the level and its start, with the bench and windows of 1.2 and
the macros left out (``make RELEASE=1_2_1 power_beside``, and
``power_targets`` for 1.3.1 and 3.1, which also judge the targets of 1.3
against 1.2). The spares of the bound keep their names and are counted
with the spares. Coverage and mutants are sign-off's, on each level's own
sources, and the survivor of every level is the ``ar_empty`` mutant of run
012.

10.3 Closed and open
--------------------

The following items were closed in these releases:

- the corner of releases 1.0 to 1.3, 2.0 and 3.0: at most 32 reads at the
  controller and a discard count of at most 32 after any sequence of
  resets, shown by the bench in every run and its slow flush, which fail
  on the sources of 1.2 and 2.0 (run 048)
- the evidence that the bound check is exact at 32: the RTL bound planted
  at 33 fails the bound check alone (run 048, design review R41)
- the ECO stage for any start: the net of ``ar_wake`` found by function,
  both polarities, and the 1.x chain as a start (design review R39, R40)
- the ECOs of the bound as metal changes of their starts, with the fill
  kept and ``masks_bound`` passing for all five levels (design review R42)
- the declaration: the clean build of all twelve levels at commit 9a0a733
  under the release bars, each final DEF at its digest (run 050)

The following items stay open, besides those of the starts that apply to
them:

- No mutant of the mutation check lands on the ar_room logic, so the
  planted bound of 33 is the only evidence that a check would see a
  bound one read too high.
- The data check of the slow flush relies on the FETCHes after the second
  reset using other slots than the flushed reads, and its timing (400
  cycles of controller latency, the second reset 120 cycles after the
  first) is fixed.
- The ``axi_arready`` paths of 2.1 keep +50.5 ps at SS against the stage's
  floor of +50 ps.
- The chips that keep a replaced release keep the corner, and the
  integration notes, section 17.3, give how a system avoids it.
- The project's equivalence job proves the ECO netlists of 1.2.1 and 2.1
  against their sources and ends inconclusive on that of 1.3.1, as on
  1.3, and it was not run on 3.1; sign-off's ``rtl`` and ``equiv`` checks
  pass on each (run 050).

10.4 Sign-off runs
------------------

The sign-off runs of the four releases and of release 4.1 made again are
given in the following table.

=====  =======  ================================================  ==========================
Run    Commit   Run                                               Result
=====  =======  ================================================  ==========================
049    f72ba9c  ``signoff run --record`` of 1.2.1, 2.1, 1.3.1     SIGNOFF PASS, 29 checks
                and 3.1 in the project folder                     each
049    97b66fd  ``signoff run --record`` of 4.1 made again        SIGNOFF PASS, 29 checks
049    4fc040d  ``signoff run --release`` of 1.2.1, 2.1, 1.3.1,   SIGNOFF PASS, 30 checks
                3.1 and 4.1 in the project folder                 each, nothing open
050    9a0a733  ``make signoff SIGNOFF_BARS=--release`` of all    SIGNOFF PASS, 30 checks
                twelve levels from a clean clone, the lock        each, nothing open
                compared
=====  =======  ================================================  ==========================

The record run of 3.1 spanned commit c599b81, which changes
only the GDS comparison's make rule. The clean build of run 050 made every
level again at its digest, and its sign-off runs under the release bars
declared these releases.

10.5 Pictures
-------------

The cells of each ECO are shown in the close-ups of the axi region
``images/release_1_2_1_eco_cells.png``, ``release_2_1_eco_cells.png``,
``release_1_3_1_eco_cells.png`` and ``release_3_1_eco_cells.png``, which
``make RELEASE=1_2_1 eco_image`` and the same for the other levels draw
with the layout pictures (run 049). The close-up of release 1.3.1 is shown
in the following picture.

.. image:: images/release_1_3_1_eco_cells.png
   :width: 100%
   :alt: Close-up of the axi region of release 1.3.1 with the ECO's cells numbered and their gates listed

The picture shows spare clusters 2 and 1 of the axi region of release
1.3.1, each cell of the bound numbered and listed under the cells with its
gate, spare and master.

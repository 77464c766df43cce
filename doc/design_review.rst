==========================
Ananke-RBS design review
==========================

1 Review of the plan
====================

Before design work, the plan was checked against the requirements by
working concrete cases through it, and every fault below was shown with a
failing case. The Ananke-RBS design plan carries the fixes. The findings
are listed in the following table, with the testbench run (``+test=NAME``)
or the layout run that covers each one.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Intake woke on req_valid only. A single FETCH from idle was accepted
       at the third edge, the gate closed one edge later, and the queue
       RAM write never happened, so the fetch stayed inside.
     - high
     - A region stays awake while it holds any work, and while its domain
       is in reset.
     - latency (single fetch after a long idle), and the gate assertion of
       each region in the RTL
   * - R2
     - The enable registers, reset synchronizers and wake register sat at
       the root, about 235 ps ahead of the region sinks, which broke the
       80 ps skew and the 30 ps port-register window.
     - high
     - One ungated branch per domain, balanced to the gated trees, with
       the wake register at the req pins.
     - clock report of run 008: ungated branches within 1 ps of their
       domains, skew 28.0 ps (clk_core) and 12.1 ps (clk_mc), and the
       sign-off clocks check (port registers) passed in run 007
   * - R3
     - Resets are synchronous and no enable named reset, so the gates
       stayed closed during reset. req_ready and irq_error were unknown
       after release, and a random start kept a stale slot table.
     - high
     - Each reset holds the gates of its domain open, and the minimum
       reset length includes the enable latency.
     - reset_both, and the four-state check after reset (a project script,
       make four_state, which passed on the RTL and the routed netlist)
   * - R4
     - The axi gate could close while an AR waited for axi_arready, so the
       AR was accepted twice and later beats were paired with the wrong
       records.
     - high
     - Valids driven on a port count as work, and a read is outstanding
       from the moment it leaves the AR FIFO.
     - long_latency (axi_arready delayed on the first AR after idle), with
       the gate assertion
   * - R5
     - An AND and an OR in series at the root took 61 to 80 ps against
       25 ps, the late derate was left out, and scan_clk crossed 64 um
       between the roots. An RVT root reached 381 ps.
     - high
     - One LVT AO22 root mux, LVT gates, the derate in the allocation,
       185 ps per regional tree, and the three clock pins adjacent.
     - clock report of run 008 at SS with the late derate: insertion
       335.3 ps (clk_core) and 269.0 ps (clk_mc) in func, 324.1 ps in
       shift
   * - R6
     - IR drop was judged at the typical corner, about 1.23 times kinder
       than at SS, and a throughput bar of 990 let one issue slot in 200
       go.
     - high
     - Power and IR at SS, and a bar of 1,000 on a rounded figure over
       8,192 steady beats. The cell ceiling stays at 100,000 because
       synthesis settings alone move the count by half. Insertion and skew
       stay out of the limits, because sign-off counts one level's
       registers and omits macro clock pins, so the project's script
       measures them.
     - whole sign-off run 007: throughput 1,000 passed, power and IR were
       taken at SS, and IR failed (VDD 5.81%, VSS 12.05% against 2.5%),
       which stays open
   * - R7
     - With the in-flight records in the window region, a two-burst tile
       from idle let the window sleep before the first pop, so beats 2
       and 3 repeated record 0 and ret_last never came.
     - medium
     - The records live in the return region, pushed by a register from
       issue, and return wakes when the window selects. Credits come from
       the issue count and a registered pop count.
     - latency (two-burst tile after idle, with ret_beat and ret_last
       checked)
   * - R8
     - A FETCH of 16 tiles expands at one tile per cycle, so its last tile
       enters at cycle 24 and a bound on the whole fetch cannot hold.
     - medium
     - The bound applies to the first tile (10 cycles), with each later
       tile one cycle after the one before.
     - latency (every tile of full and partial footprints)
   * - R9
     - A two-word SIZE packet held across a clk_core reset had its payload
       parsed as a header, so a size code could act as a CONFIG and
       rewrite a slot.
     - medium
     - Every packet is one word. SIZE carries four codes of an aligned
       group and is applied by read-modify-write, and a second SIZE to the
       same RAM word waits for the first write.
     - reset_core (SIZE in flight), and size_config (back-to-back SIZE to
       one RAM word)
   * - R10
     - With ret_ready low on a good beat at a clk_mc reset, the beat had to
       both stay unchanged and become an error beat, and the moment of the
       cut was not defined.
     - medium
     - The cut is taken in the first clk_core cycle that sees the
       forwarded reset. A beat in the output register leaves unchanged,
       and every later beat of an issued burst leaves as an error beat.
     - reset_mc (ret_ready low at the cut), and reset_both (a reset in each
       cycle of a beat's crossing)
   * - R11
     - The window and issue hold about 61% of the logic but had about 26%
       of the core, and the outline mixed the placed count with a
       utilization defined on the synthesis netlist.
     - medium
     - Regions are sized from the unit estimates at one density, and the
       54% is taken on the scan-inserted synthesis netlist with taps and
       macros.
     - placement picture of run 000 and make utilization (55.3% on the
       placed scan-inserted design)
   * - R12
     - With the bank at addr[14:11], every tile of 32 bursts or fewer
       started in bank 0 or 8, which left the picker no choice.
     - medium
     - The bank is addr[14:11] XOR addr[18:15], as the controller's
       mapping.
     - workload (row-hit rate reported beside the throughput)

The figures of R2, R5, R6 and R11 come from the first full layout pass
(runs 000 to 008). R6's IR drop target is not met yet.

2 Second reading
================

A second reading of the plan found four more cases. They were found by
reading, and no run lies behind them. The fixes are in the plan and in the
Ananke-RBS interface specification. They are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13
     - A reset of one domain left the other domain's gates closed, so its
       FIFO pointers kept stale values after the reset.
     - high, because the FIFOs then return beats that were never written
     - Every gate of both domains is held open from either reset until its
       flush completes.
     - reset_core and reset_mc, each from idle with non-zero FIFO pointers
   * - R14
     - The flush after a clk_core reset depended on axi_arready, so an AR
       held by the controller changed the count of beats to discard.
     - high, because good beats of new reads could be dropped or stale
       ones kept
     - The AR presented at the start of the flush is added to the discard
       count, so the flush has a fixed length.
     - reset_core with an AR held by axi_arready low
   * - R15
     - Two fetches of one tile by one stream returned one or two copies,
       depending on timing.
     - medium, because the data are right and only the number of copies
       varied
     - No merge into an entry whose stream mask already holds the stream.
     - merge
   * - R16
     - A FETCH accepted after a SIZE could use the old size, and nothing
       showed it.
     - high, because the tile is then read with the wrong length without
       any error
     - SIZE read-modify-writes have priority and hold the lookups, so
       every FETCH accepted after a SIZE uses the new code.
     - size_config

3 Release 1.1
=============

From release 1.1 every return beat with ``ret_error`` = 1 also sets
``irq_error`` (Ananke-RBS interface specification, section 6.3). Placing
the register for that rule gave one more case, which was shown with a
failing case on a copy of the RTL. It is listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R17
     - With ``irq_error`` left on the intake region's gated clock, an error
       beat that left while no request was pending found the intake gate
       closed and did not set the flag. The copy with that clock failed
       irq_beat, irq_beat_asleep and irq_config_clear on the flag, and
       irq_reset_core on the reset timing.
     - high, because a read error is then lost without any sign
     - The register is clocked by the ungated branch of clk_core, ahead of
       the intake gate, so no gate needs a new enable term.
     - axi_error (part irq_beat_asleep), with the intake gate enable read
       at the error beat by ``make irq_cases``

4 Release 1.2
=============

From release 1.2 a CONFIG with bit 10 set leaves ``irq_error`` unchanged
(Ananke-RBS interface specification, sections 4.3 and 6.3). The edge where
such a CONFIG meets an error beat gave one more case, which was shown with a
failing case on a copy of the RTL. It is listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R18
     - With the keep bit written as a hold of the flag ahead of the set, an
       error beat that transferred at the decode edge of a CONFIG with the
       keep bit set was lost. The copy of the RTL with the hold first
       failed keep_beat on the flag and passed the other eleven
       ``irq_error`` parts.
     - high, because a read error is then lost without any sign
     - The keep bit gates only the clear, below the set, so a set wins at
       every edge whatever the CONFIG.
     - axi_error (part keep_beat), with the CONFIG decode and its keep bit
       read at the error beat by ``make irq_cases``

5 Release 2.0
=============

Release 2.0 runs the function of release 1.2 at clk_core 1.000 ns and
clk_mc 0.900 ns (Ananke-RBS design plan, section 12). Cases were worked
through the grade against the rest of the plan, and four findings were
made, of which the first was already met by the design. They are listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R19
     - At the 2.0 clocks an AR waits for ``axi_arready``, held low for 200
       clk_mc cycles, while ``rst_core_n`` is pulsed for its minimum
       length and a FETCH is accepted in the first cycle that allows it
       after the release. If the discard count covered only the ARs
       accepted before the flush, the held AR's beats would leave under
       the new FETCH's record. A copy of the RTL that loads the count
       without the presented AR failed the case at both grades.
     - high, met by the design
     - None needed: the discard count is loaded with the outstanding
       bursts plus a presented AR (Ananke-RBS interface specification,
       sections 11.3 and 13, case M3).
     - reset_core (its last part, at the clocks of either grade), run 027
   * - R20
     - The 2.0 port budgets were first taken from the period alone, 550
       and 470 ps inside the block, so an ``axi_rdata`` path built to
       470 ps needs 970 ps of a 900 ps period once uncertainty, setup,
       clock-to-output and derate are counted.
     - medium
     - About 490 ps inside for the request and return ports and 400 ps
       for the AXI ports, with the port registers beside their pins
       (design plan, section 12.1).
     - the placed trial of run 028 (354.6 and 298.1 ps inside), and the
       routed layout with its built trees in run 030: 405.4 ps inside for
       the request and return inputs and 361.1 ps for the AXI inputs,
       with sign-off's port budgets passing in its slack check; closed
   * - R21
     - Editing the base bench in place would change the bench of release
       1.0 after its sign-off and stop the patches of 1.1 and 1.2 from
       applying, and leaving it would keep the 1.x periods in every figure
       that the bench derives (a 10-cycle bound of 11.11 ns passes an
       11-cycle latency at 1 GHz).
     - medium
     - The period handling is a bench patch of release 2.0, applied after
       those of 1.1 and 1.2, with defaults equal to the 1.x periods.
     - run 027: the same results as the bench of 1.2 at the 1.x clocks,
       and ``make RELEASE=2_0 period_cases`` (a copy with first-tile
       latency 11 fails the latency probe, and clk_mc slower than clk_core
       fails the throughput goal). The sign-off bench, which watches only
       the ports, passes the copy with latency 11: it holds the latency at
       the AR port, and the first-tile latency of 10 core cycles is held by
       the latency probe, an own check that make signoff and CI run for
       release 2.0 (9 cycles in run 030).
   * - R22
     - ``[frozen]`` of the grade held ports, pins, pin order and outline
       only, so a grid with its M9 straps moved by half a pitch would have
       passed, while the chip feeds the block at bump sites on them.
     - low
     - ``[frozen]`` of ``ananke_rbs_2_0`` also keeps M8, M9 and V8 against
       the final DEF of release 1.2, and the feed points stay.
     - the frozen check of ``ananke_rbs_2_0``: 7 of 7 items on the placed
       trial (run 028) and on the final DEF at the sign-off of run 030;
       closed
   * - R23
     - The plan of release 1.3 took the block's leakage of 1.49 mW, which
       counts the macros, as the standard cells'; the cells leak about
       0.33 mW, so a 25% cut of 1.49 mW could not be made, and with the
       registers held to LVT about 0.19 mW could not move at all.
     - high
     - The baseline is the standard cells' own leakage from the power
       script, macros left out, and registers may go RVT where the setup
       floor holds.
     - run 032: 0.331 mW for release 1.2 (registers 0.178, logic 0.145,
       clock tree 0.008; LVT 0.201, SLVT 0.097, RVT 0.033); run 034: 0.098
       mW for release 1.3 in the same run of the script, 70.5% lower, with
       7,332 registers on RVT; closed
   * - R24
     - A leaf gate in series below the regional gate adds 41 to 75 ps of
       insertion at SS, so a chip balanced to release 1.2's clk_core mean
       of 281.2 ps (164.0 ps at FF) would see every output of 1.3 late and
       lose 22 to 36 ps of input hold at FF.
     - high
     - The leaf gate stands in place of the regional tree's last buffer
       level, and the mean insertion of each domain in func mode is held
       to 10 ps of release 1.2's at SS and FF by the clock report.
     - run 034: clk_core 288.4 and 169.9 ps (+7.2 and +5.9), clk_mc 230.1
       and 136.7 ps (-1.3 and -1.2) at SS and FF; insertion at most 301.1
       ps, skew 35.6 ps, port registers within 15.4 ps of the mean; closed
   * - R25
     - Section 6 of the plan had no place for a second gate (35 ps spare
       against a 40 ps gate), ICGx1 driving eight registers reaches 71 ps of
       slew at SS, ungated sinks would lead gated ones, and the clock
       report's gate pattern would put the sinks of an inferred gate in the
       wrong region.
     - medium
     - The leaf stage comes out of the regional tree's 185 ps, each gate is
       sized for its bank on LVT (ICGx2 to ICGx8DC), ungated sinks are
       balanced to gated ones, and the clock report assigns each sink
       through both levels of gates and fails a sink whose unit lies in
       another region.
     - run 034: worst clock-pin slew 50.8 ps at SS, ungated sinks 1.9 to
       7.8 ps later on average than gated ones per region; ``make
       RELEASE=1_3 clock_report_cases``: a copy with a window register on a
       return leaf gate and one with a port register behind a leaf gate
       both fail (11 of 11 cases as expected); closed
   * - R26
     - No path runs through a spare cell, so leakage recovery would move
       every spare to RVT and a smaller size, which a later metal-only ECO
       could not undo.
     - low
     - Spare and tie cells are left out of recovery, with the clock cells.
     - run 034: ``make RELEASE=1_3 spare_mix``, every one of the 32 spare
       clusters holds the 14 cells of release 2.0's mix by cell and
       threshold, and a copy with one spare moved to RVT fails; closed

6 Release 3.0
=============

Release 3.0 lays release 1.3 out in a die 9.72 um shorter, with the south
edge and its pins unchanged (Ananke-RBS design plan, section 14). Two
findings were made on the plan of its outline, and they are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R27
     - The plan took the die ratio, about 11% more routing demand per
       gcell. The macros keep their 4,026 um2, so the area for standard
       cells falls 13.7% and, since only the height shrinks, the window's
       free height above the FIFO row falls from 64.88 to 55.16 um and
       the return region's from 50.88 to 41.16 um: about 18% and 24% more
       horizontal demand per gcell, with release 1.3's fullest gcells
       already at 85 to 100%. The first route after the trees of 1.3 was
       also recorded as 8,906 edges over.
     - high
     - The 8,906 edges are the router's first-pass figure, and that route
       of 1.3 ended without overflow (run 036). Macros are placed first,
       the window's guide keeps 1.3's area, the FIFO row stands eight
       rows up over a corridor free of cells, the sparse strips at the
       macros' inner ends are halved, M6 and M7 keep a 15% reserve, and
       the floorplan was frozen only on a route after the trees without
       overflow. The window depth stays 48, since the locked bench's
       full-window cases assume it.
     - run 036 (the route of 1.3 by class); run 037: three floorplans,
       3, 21 and no edges over, the third frozen; the window's horizontal
       demand 8.92 wires per gcell against 1.3's 8.77 (1.7% over the
       plan's target, 10% for the derived floorplan), horizontal gcells
       over 90% 7,760 against 9,150 and none over 100%; the route after
       repair of run 038 without overflow; closed, the 1.7% listed open
   * - R28
     - The stacking rule kept the size RAMs (42 um) from standing above a
       FIFO RAM (28 um), which leaves 13.16 um (48 rows) in the shorter
       core, although the pin channels lie beside the macros. Its
       remedies cost the window: the band cannot move west over the queue
       RAM, and splitting it into the window takes about 954 um2 a RAM.
     - medium
     - The size band stays whole along the north edge, east of the queue
       RAM and its channel, and the FIFO RAMs stay between the ret and
       axi R pins, below the band. The lift of the FIFO row leaves 11.0 um
       between them, which the trial's route judges.
     - run 037: the floorplan picture
       (``doc/images/release_3_0_floorplan.png``) and the usage map of
       the route after the trees, with no gcell of the channel between
       the FIFO row and the size band full; closed

7 Release 4.0
=============

Release 4.0 doubles the credit loop of release 1.3 for a chip whose memory
controller answers a read in up to about 100 ns (Ananke-RBS design plan,
section 15). Cases were worked through its plan against the rest of the
plan, and five findings were made. They are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R29
     - The release adds about 690 um2 of cells and 187 um2 of macro to the
       1.x core, so standard cells over the core less macros rise from
       about 39% to about 45%. The taller FIFO RAMs narrow the channel
       below the size band from 22.88 to 17.28 um, so traffic crossing it
       needs about 1.32 times the tracks per gcell, and the added records
       go into the return region, among release 1.3's fullest. A trial on
       1.3's floorplan with only the macros changed would overflow.
     - high
     - The regions and the channel are sized from a routing target, which
       keeps the horizontal demand per gcell over the FIFO row and in the
       return region no higher than in 3.0's route after the trees (run
       037).
       The measures of release 3.0 may be taken, and the floorplan is
       frozen only after a trial with clock trees whose global route ends
       without overflow.
     - run 041: eleven variants, the frozen one with 3.0's lift and window
       guide, strips of 3 um and the placer's spreading at 0.85, whose
       route after the trees ends without overflow at 4.63 horizontal
       wires per gcell over the FIFO row against 3.0's 9.15, and 6.29 in
       the return region against 6.35; run 042: the routed layout ends
       without violation, with the first two M5 tracks beside each FIFO
       RAM's pin edge kept free of wires (design plan, section 15.4), and
       sign-off's routing, drc and lvs checks pass; closed
   * - R30
     - The plan held every target of the mission, and the floorplan check
       holds each level to its utilization, but release 4.0 comes to
       (5,200 + 693 + 4,213) / 17,253 = 58.6% on the plan's basis against
       54%.
     - medium
     - 54% is the utilization of the base netlist in the outline fixed at
       RTL freeze. Release 4.0 keeps that outline and publishes its own
       utilization, and its floorplan check holds it to the 1.x die and
       core and to that figure.
     - run 041: the floorplan check passes 81 of 81 items with 57.1% on
       the floorplan basis, utilization is 58.19% on the plan basis
       (target 58.2 +- 1.5), and ``make RELEASE=4_0 layout_check_cases``
       fails a copy with the core one row short (7 of 7 cases as
       expected); closed
   * - R31
     - The rule that every counter counting bursts gains a bit also widens
       the Gray pointers of the 8-entry AR FIFO from 4 to 5 bits, so its
       full test fires at 16 entries. With ``axi_arready`` held low and 64
       bursts of credit, the ninth AR overwrites entry 0. The controller
       then receives AR 8 twice and AR 0 not at all, the beats of AR 8
       leave under record 0's mask, and AR 0's credit does not return. Read
       the same way, the rule also widens ``ret_beat``, a frozen port, and
       a record's burst index.
     - medium
     - Only the counts whose range the loop's depth bounds are widened,
       and they are listed (design plan, section 15.2). The AR FIFO, the
       burst and beat indices of a tile, every port, the window's
       per-entry fields and the 35-bit record keep their widths.
     - run 040: the AR-held part of long_latency (``axi_arready`` low
       while 55 bursts of credit stay free, every AR reaching the
       controller once and in order), and the copy with the AR FIFO
       pointers widened to 5 bits failing it with an AR for burst 9 where
       burst 1 was due; closed
   * - R32
     - Release 1.3 was held within 10 ps of release 1.2's insertion and
       4.0 within 10 ps of 1.3's, so a 4.0 at 297 ps lies 15.8 ps from
       1.2's mean. Holding both, the overlap of the two windows, was
       proposed.
     - low
     - Not taken. The chip that takes 4.0 is balanced to the insertion
       that release 1.3 published, and release 1.2 is not in that chip,
       so 4.0 is held to 1.3's means alone.
     - run 042: the clock report of 4.0 beside 1.3's means passes in all
       six modes and corners, clk_core 296.9 and 173.0 ps (+8.5 and
       +3.1), clk_mc 236.0 and 139.5 ps (+5.9 and +2.8) at SS and FF in
       func mode; closed
   * - R33
     - The plan's bound on the Gray pointers was one destination period,
       1,111 ps for the read-data write pointer launched every 1,000 ps
       on clk_mc. With the skew between its bits above the launch period,
       a capture edge could see two successive changes at once and read a
       value that is neither the old nor the new pointer.
     - low
     - The constraints as built already bound every pointer and held word
       at 1,000 ps, the shorter period, and the design plan, section 9.3,
       says so. The constraints name the pointer registers with wildcards,
       so the 8-bit pointer of release 4.0 is held by the same bounds.
     - run 042: sign-off's crossings check (12 of 12, with all eight bits
       of the read-data write pointer among the 16 synchronizer
       crossings) and timing, where those bits meet the 1,000 ps bound
       with at least 643 ps to spare at SS; closed

8 Release 4.1
=============

Release 4.1 bounds the reads outstanding on AXI at 64 after any sequence
of resets, with an RTL patch of the axi unit and a functional ECO on the
routed layout of release 4.0 (Ananke-RBS design plan, section 16). Four
findings were made on its plan, and they are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R34
     - A released bench part expects the defect. The reset_core run of
       release 4.0, in its part reset_core_full with the loop full at a
       300-cycle controller, waits for 64 + 32 = 96 reads at the
       controller after a second clk_core reset inside the flush, and
       aborts if they do not come within 2,000 cycles. In release 4.1 new
       ARs leave only as old reads complete, so the controller holds at
       most 64 and the run would fail.
     - high
     - The bench patch of release 4.1 expects exactly 64 reads there, with
       the window held behind its full AR FIFO and the second reset
       discarding a mix of old and new bursts. The 96 reads stay as the
       record of release 4.0.
     - run 040: reset_core on the sources of release 4.0 (96 reads); run
       045: reset_core on those of release 4.1 (64 reads), and the bench of
       4.1 failing the RTL of 4.0 with 65 reads; closed
   * - R35
     - The bound placed on the obvious net breaks the +50 ps floor. The AR
       load net drives 35 loads and is fed by
       ``~axi_arvalid | axi_arready``. A spare NAND2 and inverter on it,
       with the detour to one of the three axi clusters, add about 30 to
       60 ps on the ``axi_arready`` input path, which release 4.0 closed
       near its floor after leakage recovery, and move that input's setup
       in the timing model.
     - medium
     - The bound is taken from registers only and enters on the leg with
       register inputs (``ar_wake``, ``mc_core_rst``), so no cell fed by
       ``axi_arready`` changes. The ECO stage reports the slack of the
       bound's cone and of ``axi_arready`` before routing and fails below
       +50 ps.
     - run 046: the ECO stage's timing report, +287.6 ps through the bound
       and +60.6 ps from ``axi_arready`` before routing, +263.3 and
       +61.1 ps after it, and a case with the floor at 70 ps stopping the
       stage before routing; the path classes of the routed layout, AXI
       ports +62.2 ps and the bound's group +263.3 ps; closed
   * - R36
     - The bound check is blind or fails falsely. The bench of release 4.0
       already fails when its AXI count exceeds the credits, yet 4.0 passed
       with 96 reads at the controller, because the count is zeroed at the
       end of a clk_core reset and older reads are skipped. Counting
       accepted ARs less completed bursts over a whole run instead fails a
       correct release 4.1 in reset_mc, where 64 cut reads never complete.
     - medium
     - The check counts the reads that the controller model holds, plus
       one while ``axi_arvalid`` is high, keeps the count across clk_core
       resets and clears it at a clk_mc reset.
     - run 045: the check fails on reset_core of release 4.0 and passes on
       release 4.1; closed
   * - R37
     - A new run would make thirteen, and sign-off allows twelve. The
       design file of release 4.0 lists twelve runs, and idle and latency
       already share one to fit.
     - medium
     - The case of the slow controller is a loop part of reset_core
       (slow_flush), as the cases of release 4.0 are.
     - run 045: slow_flush alone with its plusargs and inside reset_core;
       closed

9 Releases 1.2.1, 2.1, 1.3.1 and 3.1
====================================

Releases 1.2.1, 2.1, 1.3.1 and 3.1 bound the reads outstanding on AXI at
32 after any sequence of resets, with one RTL patch of the axi unit on the
sources of releases 1.2, 2.0, 1.3 and 3.0 and a functional ECO on the
routed layout of each (Ananke-RBS design plan, section 17). Five findings
were made on them, and they are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R38
     - Release 4.1 mends only the chip of release 4.0. Releases 1.0 to
       1.3, 2.0 and 3.0 keep the corner: after a clk_core reset inside the
       flush of an earlier one, with a controller that holds reads for
       about 300 ns or more, up to 64 reads are on AXI against 32, and the
       six-bit outstanding and discard counts wrap at 64. In the slow flush
       of the bench the RTL of releases 1.2 and 2.0 holds 33 reads at the
       controller and then returns beats of a flushed burst.
     - high
     - The AR load bound of release 4.1 at 32 reads, on the six-bit count,
       as one RTL patch on the sources of releases 1.2, 2.0, 1.3 and 3.0,
       and an ECO from spare cells on the routed layout of each. Releases
       1.2.1, 2.1, 1.3.1 and 3.1 replace them, and release 1.2.1 also
       replaces releases 1.0 and 1.1, by metal masks on a chip of release
       1.1 and with the base layers of release 1.1 on a chip of release
       1.0. The documents state the corner only for the replaced releases
       (interface specification, sections 8 and 11.3, integration notes,
       section 17.3).
     - run 048: reset_core failing on the RTL of releases 1.2 and 2.0 and
       passing on the bound's sources, and the ECOs of 1.2.1, 2.1, 1.3.1
       and 3.1 within their floors; run 049: SIGNOFF PASS with
       ``--record`` and ``--release`` on the four layouts, own checks and
       views passing; run 050: the clean build of all twelve levels at
       commit 9a0a733 under the release bars, each final DEF at its
       digest, which declares the releases; closed
   * - R39
     - The ECO stage cannot rely on one mapping of ``ar_wake``. The
       synthesis of release 2.0 feeds its load logic the AND4 of equal
       pointer bits, an empty net that carries the complement of
       ``ar_wake``, while the netlist of release 4.0 carries ``ar_wake`` on
       an OR4 wake net. A stage written for one netlist's net does not
       serve the other starts.
     - medium
     - The stage finds the net by its function. From the Liberty functions
       of the cells fed by the AR pointers' QN outputs, it lists every net
       that carries ``ar_wake`` or its complement, classifies the loads of
       those that are not copies of another by the registers that they
       reach, moves the load-logic pins and leaves the region's wake. It
       ends the bound with a NAND2 and an inverter on a wake net and with
       a NOR2 and an inverter on an empty net (design plan, section 17.2).
       Making release 4.1 again with it must give 4.1's final DEF at its
       digest.
     - run 048: release 4.1 made again from 4.0's final DEF at its digest
       with the slacks of run 046, before the change of R42; 2.1 on 2.0's
       empty net with nine spares, and 1.2.1, 1.3.1 and 3.1 on wake nets
       with ten; closed
   * - R40
     - The start of release 1.2.1 is the final DEF of release 1.2, which
       make builds through the 1.x ECO chain: the layout of release 1.0 and
       the ECOs of releases 1.1 and 1.2. The level exports its layout files
       (synthesized netlist and constraints), and the chain's sub-makes took
       them from their environment, so the base was built from the netlist
       of release 1.2.1 and could not give the final DEF of release 1.2,
       whose digest the stage checks before it starts.
     - medium
     - The sub-makes of the chain run with those variables removed from
       their environment, so that each level takes its own netlist and
       constraints.
     - run 048: the chain giving the final DEF of release 1.2 at its
       digest, and the ECO of release 1.2.1 on it; closed
   * - R41
     - The bound check needs its own evidence at 32. The bench of release
       4.1 holds the bound and the slow flush at 64, and the benches of
       releases 1.2 and 2.0 have neither. No mutant of the mutation check
       lands on the new ar_room logic, so a check that let 33 reads pass
       would not be seen.
     - medium
     - One bench patch on the benches of releases 1.2 and 2.0 checks the
       reads at the controller, plus one while ``axi_arvalid`` is high,
       against 32 in every run, and reset_core holds a slow flush at 32.
       The RTL bound planted at 33, which the six-bit count still holds,
       must fail the bound check alone, and the bound check turned off must
       leave the data check failing on the RTL of releases 1.2 and 2.0.
     - run 048: ``make bench_cases_1_2_1`` and ``make bench_cases_2_1``,
       every case as expected; the sign-off bench 17 of 17 at 1.2.1 and
       2.1, and at 1.2.1 coverage of 100% and 29 of 30 mutants (20 of 20
       in control), the survivor the ``ar_empty`` bit of run 012; no
       mutant on ar_room, open
   * - R42
     - The ECO stage removed the fill of its start and placed it again. The
       new fill took other threshold-voltage flavours, so the GDS of
       release 4.1 differed from that of release 4.0 in the LVT and SLVT
       implant layers (527 and 256 shapes), and a change from spare cells
       alone was not a metal change of its start.
     - medium
     - The stage keeps the fill of the start unless new cells need room.
       ``make masks_bound``, a level check of every ECO level, compares its
       GDS with that of its start and fails when a layer other than M1 to
       M7 and V1 to V6 differs. Release 4.1 is made again with the fill
       kept and signed off again.
     - run 048: 4.1 made again with the same ten spares, 21 nets and
       slacks, final DEF 1245ca1c...; its GDS against 4.0's differs in 12
       metal and via layers and no other; run 049: SIGNOFF PASS with
       ``--record`` and ``--release``, own checks and views as in run 046;
       closed

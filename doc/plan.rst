======================
Ananke-RBS design plan
======================

1 Design
========

Ananke-RBS is the read scheduler of one DRAM channel in a multi-stream
video encoder. It takes tile fetches from eight encoder streams on one
64-bit request channel, looks up each tile's stored size, merges fetches of
one tile from different streams, reorders the 64-byte bursts in a window so
that they hit open DRAM rows, reads them over AXI4 on the memory
controller's clock, and returns each 256-bit beat once with the mask of the
streams that receive it. The ports, packets and ordering rules are given in
the Ananke-RBS interface specification, and this plan does not repeat them.

The block is one flat level, ``ananke_rbs``, in the ASAP7 PDK at 900 MHz.
It has about 42,000 logic cells before repair and about 50,000 placed, and
nine SRAM macros. The regions named below are both placement regions and
clock-gate domains.

2 Units and pipeline
====================

2.1 Units
---------

The units, their regions and their planned sizes are given in the
following table. Cell counts are planning estimates for the first
synthesis.

===============  ==========  ===============================================  =======
Unit             Region      Function                                         Cells
===============  ==========  ===============================================  =======
rbs_intake       intake      input buffer, decode, slot table, irq_error       3,000
rbs_queue        intake      8 queues of 16 FETCH packets, round-robin         2,000
rbs_footprint    intake      bitmap expansion, one tile per cycle                800
rbs_size_table   size_table  lookup, SIZE read-modify-write, start and end     1,500
rbs_window       window      entries, compare, merge, open rows, picker       22,000
rbs_issue        window      AR crossing FIFO write side, credits              2,500
rbs_axi          axi         AR output, R input, FIFO write, discard count     4,000
rbs_return       return      32 in-flight records, FIFO read, output skid      6,500
rbs_clocking     roots       root muxes, five gates, synchronizers               100
===============  ==========  ===============================================  =======

The total is about 42,000 cells. Repair and the clock tree bring it near
50,000. ``WINDOW_DEPTH`` (16 to 48) moves the size most, at about 690
cells per entry, and is set after the first synthesis to come nearest that
figure. Throughput does not depend on it. The measured counts, far below
this estimate, are given in section 11.

The ``irq_error`` register of rbs_intake is clocked by the ungated branch
of clk_core from release 1.1 on, because error beats of the return region
set it too (section 6.1). The other registers of the unit stay on the
intake gate.

2.2 Pipeline
------------

A FETCH moves through the clk_core pipeline as shown in the following
table, with t0 the acceptance edge and no contention.

=======  ==============  ==================================================
Edge     Unit            Work
=======  ==============  ==================================================
t0       intake          packet into the input buffer
t0 + 1   intake          decode, slot read, result registered
t0 + 2   queue           queue RAM write
t0 + 3   queue           round-robin arbitration
t0 + 4   queue           queue RAM read data registered
t0 + 5   footprint       first tile registered
t0 + 6   size_table      size RAM read
t0 + 7   size_table      byte select, start and end registered
t0 + 8   window          compare with every entry and the one being written
t0 + 9   window          entry written or merged
t0 + 10  window          spare cycle of the latency bound
=======  ==============  ==================================================

The first tile is in the window after 9 cycles, one inside the bound of
10. Later tiles of the same FETCH follow one per cycle. The picker then
selects in one cycle and issues in the next, so it issues one burst every
two cycles.

A region that is asleep when its first input arrives would start one
cycle late, because its gate follows an enable register. The intake region
is already awake at t0. The size_table and window regions therefore wake
on the stage ahead of their input (section 6.3), so a FETCH that finds
both asleep still has its first tile written at t0 + 9.

2.3 Window and picker
---------------------

A window entry is one tile fetch. It holds the range [start, end) in
64-byte units, the stream mask, slot and tile, the next burst, the bursts
issued, a row-hit flag, a pass counter and its age in an age matrix. The
compare stage checks the new tile against every valid entry and against
the entry being written in the same cycle, and reduces the hits to the
oldest candidate. The insert stage merges or writes a free entry in the
next cycle, which fans out to every entry. The entries are placed as one
compact block around a central insert bus to keep that fanout short.

The picker selects from the entries with bursts left, in the priority
given in the Ananke-RBS interface specification, section 9.3, and only
when issue reports room (one AR FIFO slot, credit for one burst, the
record push register free, and no clk_mc reset). At issue the entry
advances its next burst, is freed after its last burst, writes its bank's
open row, and updates the row-hit flag of every entry on that bank.

3 Memories
==========

The nine macros are listed in the following table. Each stands behind a
wrapper, and each has its own behavioural model with the pins of its LEF,
because the kit's two-clock models have other ports.

===================  ==================  ==============  ==============================  ==========
Instance             Macro               Size (um)       Organization                    Region
===================  ==================  ==============  ==============================  ==========
queue RAM            fakeregfile_128x64  8.36 x 33.60    8 streams x 16 FETCH entries    intake
size RAM 0 to 3      fakeram_256x64      16.72 x 42.00   RAM r = reference r, word       size_table
                                                         {stream, y, x[3]}, byte x[2:0]
FIFO RAM 0 to 3      fakeregfile_64x64   8.36 x 28.00    64 beats, RAM k = bits          axi (write),
                                                         [64k+63:64k]                    return (read)
===================  ==================  ==============  ==============================  ==========

Each macro has a typical view only, so it is derated 10%, and its read
data is registered 218 ps after the clock, which makes 240 ps with the
derate. The queue RAM is written and read on the intake clock, the size
RAMs on the size_table clock, and the FIFO RAMs are written on the axi
clock and read on the return clock. All figures that depend on these views
are estimates.

4 Clocks and modes
==================

The block has three clocks, listed in the following table.

==========  =========  ========  ==========================================
Clock       Frequency  Period    Use
==========  =========  ========  ==========================================
clk_core    900 MHz    1.111 ns  requests, scheduling, return
clk_mc      1.0 GHz    1.000 ns  AXI, asynchronous to clk_core
scan_clk    100 MHz    10.0 ns   scan shift, replaces both at the roots
==========  =========  ========  ==========================================

In functional mode (func) ``scan_mode`` and ``scan_en`` are 0 and the
roots pass clk_core and clk_mc. In shift mode ``scan_mode`` is 1 and
scan_clk drives both roots. ``scan_en`` then belongs to the tester, which
drives it on scan_clk within 40% of the period like a scan input: at 1 the
chains shift and every clock gate is forced open through its SE pin, and
at 0 a capture edge clocks the functional paths. The shift constraints
time it so, and hold the functional inputs still around each capture. Each
mode has its own constraint file, constraints/func.sdc and
constraints/shift.sdc, in ps and fF, with clocks named clk_core, clk_mc and
scan_clk on their own ports. The design has full scan, with eight chains
as described in the Ananke-RBS integration notes.

Idle standard-cell power must stay at or below 15% of full load. With every
gate closed, idle power comes from the roots, the short trunks above the
gates, the ungated branches and leakage. At SS and 100 C an SLVT flop leaks
about 128 nW and an LVT flop about 20 nW, so 7,000 flops cost about 0.9 mW
in SLVT and 0.14 mW in LVT. Registers and clock cells are therefore LVT,
logic is RVT and LVT, and SLVT is used for repair only, within the limit of
32% of cells.

5 Resets
========

5.1 Structure
-------------

Each reset pin is synchronized by two flops on the ungated clock of its
own domain and of the other domain, which gives four synchronized resets
(core_rst, core_mc_rst, mc_rst and mc_core_rst). They drive synchronous
resets, because the ASAP7 scan flops have no asynchronous reset. In
scan_mode they are forced inactive. Every gate of a domain is held open
while any reset is active in that domain, and until the flush it starts has
completed, so that every register sees the reset.

5.2 Each reset alone and both
-----------------------------

A clk_core reset clears all clk_core state except the size RAMs, and the
clk_mc side empties its end of both crossing FIFOs and discards the beats
of the reads that the controller still holds. A clk_mc reset is shared with
the controller's port, so those reads are lost. The clk_core side then
completes every issued burst with error beats in issue order, while
unissued window entries wait for the release. With both resets, all state
except the size RAMs is cleared. The port-level rules, the cut and the
discard count are specified in the Ananke-RBS interface specification,
section 11.

The cut of a clk_mc reset must be taken in the first cycle in which
core_mc_rst is seen. The clk_mc side sets its FIFO pointers to 0 at the
first edge of mc_rst with its gate open, and that jump is not a Gray step.
It can reach the output of the clk_core pointer synchronizer from the cycle
after the one in which core_mc_rst is first seen, so the return unit must
ignore the synchronized write pointer from the first of these cycles on.

5.3 Minimum reset length
------------------------

The minimum length covers the synchronizers in both domains, the enable
latency of the gates, the forwarding into the other domain, and the flush
of the crossing FIFO pointers, which must read 0 on both sides before
either side leaves reset. The discard flush of a clk_core reset runs after
the release with its gates held open, so it does not set the length. The
clk_core reset alone is the longest case, and its steps are given in the
following table, in worst case and measured from the fall of the pin.

==  ==========================================================  ==========
No  Event                                                       Time (ns)
==  ==========================================================  ==========
1   core_rst seen after three clk_core edges (one missed)       3.33
2   clk_core gates open, enable register then gate (2 edges)    5.56
3   AR write pointer held at 0 from that edge                   5.56
4   clk_mc AR pointer synchronizer reads 0 (three clk_mc        8.56
    edges after step 3)
5   mc_core_rst released no earlier than two clk_mc edges       T + 1.00
    after the pin rises
==  ==========================================================  ==========

Step 5 must come after step 4, so the pulse T must be at least 7.56 ns.
The other direction is shorter. mc_core_rst is seen after 3.0 ns, the
clk_mc gate opens after 5.0 ns, the read-data write pointer is 0 from
there, the clk_core synchronizer reads 0 by 8.33 ns, and core_rst is
released no earlier than T + 1.11 ns, which needs T of 7.22 ns. A clk_mc
reset alone needs 4.6 ns, because the clk_core side holds its own pointer
synchronizers at 0 directly. The minimum is therefore set at 8 clk_core
cycles (8.89 ns), which leaves 1.3 ns for the pin edge and clock
tolerance. Both clocks must run during the reset.

6 Clock structure
=================

6.1 Roots and gates
-------------------

The three clock pins are adjacent near the middle of the north edge. Each
domain has its root mux beside its pin (``u_clocking/u_core_root`` and
``u_clocking/u_mc_root``). The mux is one LVT AO22 cell with an inverter on
scan_mode, so that the root carries the functional clock when scan_mode is
0 and scan_clk when it is 1. A short trunk leads to the regional gates, which sit beside the
root. clk_core has four gates (intake, size_table, window, return) and
clk_mc one (axi). Each gate is an LVT ICG cell with SE tied to
``scan_en``. Below each gate a tree is built for its region, with the SRAM
clock pins on that tree.

Each domain also has one ungated branch, balanced to the insertion delay
of the gated trees. It clocks the enable registers, the four reset
synchronizers and, on clk_core, the req_valid wake register (placed at
the req pins) and from release 1.1 the ``irq_error`` register. On clk_mc it
also clocks the synchronizer of the AR write pointer. Its registers count
in skew and in the port-register check like any other.

From release 1.1, ``irq_error`` is set by a reserved packet and also by
every return beat that transfers with ``ret_error`` = 1, and a set wins
over the clear of a CONFIG at the same edge (Ananke-RBS interface
specification, section 6.3). Release 1.0 clocked it by the intake gate.
Its set sources now lie in the intake region (reserved packets) and the
return region (error beats), whose gates are independent, and an error
beat can leave while the intake gate is closed because no request is
pending. On the ungated branch no gate needs a new enable term, the five
regional gates and their closing at idle are unchanged, and the one added
register costs no measurable idle power.

From release 1.2, bit 10 of a CONFIG is a keep bit. A CONFIG with the bit
set writes its slot register and leaves ``irq_error`` unchanged, and one
with the bit clear clears the flag as in release 1.1, with a set on the same
edge still winning. The bit gates only the clear, below the set, so the
register, its clock and its set sources stay as in release 1.1.

6.2 Insertion and skew
----------------------

Insertion delay must be 350 ps or less from the pin to every sink, root mux
and gate included, with the 5% late derate, and skew 80 ps or less in each
domain. The allocation at the slow corner is given in the following table.

=============================  ========
Part                           Delay
=============================  ========
root mux (LVT AO22)            45 ps
trunk to the gates             30 ps
gate (LVT ICG)                 40 ps
regional tree                  185 ps
late derate (5%)               15 ps
spare                          35 ps
total                          350 ps
=============================  ========

The ungated branch is built to the same target, so its registers arrive
within the 80 ps skew of the regional sinks. Registers on port paths must
lie within 30 ps of the mean arrival of their domain.

6.3 Gate enables
----------------

Each region has an enable register on the ungated branch, with reset value
1, which is set from the region's busy signal, its wake causes and the
reset hold. The gate follows the register one edge later. A region is busy
while it holds any work, meaning valid bits, non-empty queues or FIFOs,
valids it drives on a port or to another region, outstanding reads and
outstanding credits. The wake causes are req_valid and its registered copy
(intake), qf_valid, ft_valid, sz_valid and sz_pending (size_table),
ft_valid, size_table busy and st_valid (window), pick_valid and rec_valid (return), and a non-empty AR FIFO as
seen by the ungated synchronizer (axi). A ready driven to another region
is ANDed with the region's own enable register, so nothing is transferred
into a region that will not be clocked. An RTL assertion per region,
clocked on the ungated root and disabled in scan_mode, checks that busy is
never 1 while the enable register is 0.

The enable register launches at about 350 ps, with the ungated branch,
and is captured by the gate at the next edge near 1,111 + 75 = 1,186 ps,
because the gate is clocked near the root. That leaves about 840 ps less
clock-to-output and setup, or about 700 ps for the OR of a few registered
bits.

6.4 Trunk plan
--------------

From the roots, the gated nets run on M6 and M7 with double width and
double spacing to the centre of each region, where the regional tree
starts. The longest runs are to the axi region (about 140 um) and the
intake region (about 130 um). At double width M7 has about 6.3 ohm/um, so a
140 um run with about 23 fF adds about 10 ps of wire delay, which fits the
regional tree's share. The 669 south pins pull the axi, return and window
logic south, away from the roots, so the trunk runs south before the
regional trees spread. Clock buffers, gates and clocked registers are LVT.

6.5 Trunk as built
------------------

The layout of run 011 keeps the structure of section 6.1. The clock pins
lie at x = 110.6 to 111.6 um on the north edge. Each port drives a BUFx6f
beside it, which drives the AO22x2 root mux of its domain at (111.1, 94.5)
um for clk_core and (111.6, 94.5) um for clk_mc. The five gates sit in the
rows directly below and beside the muxes, between (111.1, 93.7) and
(112.1, 94.8) um, so the roots drive them without a buffer. Only the
size_table gate is reached through two BUFx4, which the tree builder added
to balance its short tree against the others.

Each gate drives a BUFx24 beside it, and the trunk of the region runs from
there on M6 and M7, 0.16 um wide at single spacing, to the first branch of
the region's tree. The runs are given in the following table.

==========  ===========  ===========  =====================
Region      Trunk (um)   M6/M7 (um)   First branch at (um)
==========  ===========  ===========  =====================
intake      119.0        118.0        (11.7, 67.5)
size_table  40.5         40.0         (82.3, 83.7)
window      64.9         64.6         (139.5, 53.5)
return      118.0        117.1        (60.7, 24.0)
axi         95.7         93.7         (129.5, 16.2)
==========  ===========  ===========  =====================

The stage delays on the path to the latest sink of each region, at SS in
func mode with the 5% late derate, are given in ps in the following table
beside the allocation of section 6.2. The regional tree includes the
region's trunk. The pin and the port buffer had no allocation.

=========================  ==========  ======  ==========  ======  ======  ======
Stage                      Allocation  intake  size_table  window  return  axi
=========================  ==========  ======  ==========  ======  ======  ======
Pin and port buffer        none        30.3    30.3        30.3    30.3    31.6
Root mux                   45          42.9    42.9        42.9    42.9    30.3
Trunk to the gate          30          0.4     45.5        0.4     0.4     0.2
Gate                       40          44.8    32.0        37.0    36.4    27.9
Regional tree              185 + 15    182.3   148.8       208.3   189.9   159.3
Latest sink                350         300.7   299.6       318.9   299.9   249.3
=========================  ==========  ======  ==========  ======  ======  ======

The window's tree is 8 ps over its share. Its clock wires carry 16% more
capacitance per micron than in run 008, from the M5 straps below and the M7
straps beside them, and the margin was found at the root instead, where
the smaller port buffer and the mux driving the gates directly took 38 ps
off the arrival at the gates, of which the gates gave back 11. Skew is
30.6 ps on clk_core and 22.8 ps on clk_mc. The ungated branches arrive at
292.1 to 300.6 ps and 258.5 to 264.3 ps, within the skew of their domains.
Run 011 gives the measurement in full. These figures come from the router's
own extraction. With OpenROAD's, which sign-off uses and the flow uses from
release 1.1 on, the same tree gives 186.6 ps for the window's regional tree,
inside its share, and 289.3 ps for the latest clk_core sink (run 020).

7 Floorplan
===========

7.1 Outline
-----------

Utilization is standard cells (taps included) and macros over the core
area, measured on the scan-inserted synthesis netlist placed on the
outline. The outline is derived from the first estimate in the following
table.

===================================================  ===========
Item                                                 Area (um2)
===================================================  ===========
7,000 scan flops at 0.36 um2                         2,520
35,000 other cells at 0.09 um2                       3,150
taps and end caps (about 4,000 at 0.029 um2)         120
4 x fakeram_256x64 (16.72 x 42.00)                   2,809
1 x fakeregfile_128x64 (8.36 x 33.60)                281
4 x fakeregfile_64x64 (8.36 x 28.00)                 936
total                                                9,816
core at 54%                                          18,180
===================================================  ===========

A 2:1 rectangle of about 18,300 um2 is 191 x 96 um (356 rows of 0.27 um),
which gives 53.5% on the estimate. Repair and the clock tree raise the
routed figure by about 8 points, which is reported and not bounded. The
outline was re-derived from the measured netlist at RTL freeze and fixed
at 185.76 x 92.88 um of core (section 11).

7.2 Regions
-----------

Each region is sized as its cell area at one common density, plus its
macros, plus their pin channels. Every macro pin edge keeps a channel of
6 um, so two facing edges share 12 um, and each region also gets a 6 um
strip along its span of the south edge. The cell area of a unit is its
cell count at the average of 0.136 um2 per cell, and the axi and intake
regions add five hold buffers per input pin. The common density that fills
the core is then 52%. The result is given in the following table.

==========  =========  ===========  ===========  ===========  =========  =====
Region      Cells      Cells (um2)  Macro (um2)  Chan. (um2)  Area       Share
==========  =========  ===========  ===========  ===========  =========  =====
intake      5,800      806          281          315          2,150      12%
size_table  1,500      204          2,809        1,008        4,210      23%
window      24,600     3,339        0            0            6,440      35%
return      6,500      882          468          841          3,010      16%
axi         4,000      619          468          864          2,530      14%
==========  =========  ===========  ===========  ===========  =========  =====

The window region includes the clocking cells. The floorplan script draws
the region guides from the measured cell areas in the same way, so these
shares move with the netlist. The arrangement is sketched below, north up.

::

    north: scan, resets ......... clk_core scan_clk clk_mc ......... scan_mode, scan_en, irq_error
   +--------+------------------------------------+--------------------------------+
   |        | size RAM 0..3 (91 x 42 um)         |                                |
   | intake |   MY | 12 | R0   MY | 12 | R0      |            window              |
   |        +------------------------------------+     entries, picker, issue     |
   |        |                                    |                                |
   | queue  |              return                +------------+-------------------+
   |  RAM   |   records, skid, output   FIFO 0 1 | FIFO 2 3   |        axi        |
   +--------+------------------------------------+------------+-------------------+
    south:  req (66) |  ret (295)                | axi R (261)                | axi AR (47)

7.3 Macros and pins
-------------------

Only R0 and MY are used, and every macro faces its pins toward the logic
that uses them. All signal pins of these macros lie on one long edge. The
queue RAM abuts the west edge in the intake region, in MY so that its pins
face east. The four size RAMs abut the north edge as two facing pairs
(MY then R0, with a shared 12 um channel), which takes 4 x 16.72 + 2 x 12
= 91 um. The FIFO RAMs abut the south edge in one row, between the ret and
axi R pins, as two back-to-back pairs (R0 then MY). RAMs 0 and 1 lie in the
return region and RAMs 2 and 3 in the axi region, and the axi region is at
least 34 um tall (28 um of RAM and its channel). The 256-bit paths from
the axi R pins to the FIFO RAMs and from the FIFO RAMs to the ret pins
stay short this way.

The pin groups take spans of the south edge in proportion to their pin
counts, except that the FIFO RAM row and its channels lie between the ret
and axi R groups. At two M5 tracks per pin the 669 pins need 64 um of the
edge, so the groups can be spread evenly over what the RAM row leaves. The
window sits between the size table, the AR pins and the return region,
because its three interfaces are narrow and its internal fanout is wide.

7.4 Spare cells
---------------

From release 1.1 the block holds about 1% of its standard cells as spares
for metal-only fixes, in clusters among the registers of each clock region,
so that a fix finds cells of the right clock region within a few um. A
cluster holds two each of INVx2, BUFx2, NAND2x1 and NOR2x1, one AO22x1, one
SDFHx1 and a tie cell that holds every input low. Outputs stay open, and the
flops stand outside the scan chains. Every name starts with ``spare_``
followed by the region. The counts per region are given in run 020.
Release 1.2 used one AO22x1 of the intake region, and 409 spare cells are
left (run 024).

8 Power grid
============

8.1 Structure
-------------

The grid layers are given in the following table. Signals use M1 to M7.

=========  ============================================================
Layers     Use
=========  ============================================================
M1, M2     follow-pin rails, VDD and VSS on alternate row boundaries
M5, M6     straps, 0.216 um (M5) and 0.288 um (M6), one VDD and VSS
           pair every 2.7 um, M5 also crossing the macros' M4 pins
           (three straps of each rail over every FIFO RAM)
M7         straps of 0.544 um under the M9 straps, so that the grid
           steps down one layer at a time (M6 to M7 at a cut pitch of
           0.078 um, no stacked via from M6 to M9)
M8, M9     mesh of 1.5 um straps, one pair every 5 um
M9         feed points at the chip's bump sites on a 40 um grid, 15 per
           rail, each on a crossing of its own rail's M8 and M9 straps
=========  ============================================================

The first grid, with M5 and M6 pairs every 10.8 um and an M8 and M9 mesh
every 20 um joined to M6 by stacked vias, read 5.8% (VDD) and 12.1% (VSS)
in the whole sign-off run 007 and broke the via spacing rule of V6. The
grid above reads 1.67% on each rail (run 009).

8.2 IR drop budget
------------------

Static IR drop must be 2.5% or less per rail (15.75 mV at 0.63 V) at the
workload's power at the slow corner. The macros take 22 mW (3 mW for each
of the four 256 x 64 RAMs and 2 mW for each of the five two-clock RAMs).
The standard cells are taken at 30 mW, an estimate to be replaced by the
workload's measured power. The 52 mW draw 83 mA at 0.63 V, or about
4.5 uA/um2 on average and 8.7 uA/um2 over the macros.

An estimate made at the typical corner with the same power reads low by
(0.70/0.63)^2, about 1.23, because the current rises as 1/V and the limit
is a fraction of V. The budget is therefore taken at 0.63 V directly. It is
shared between the levels as shown in the following table, where the
estimates use the extracted resistance of each layer and a uniform load.

==================  ===========  ==========================================
Level               Allocation   Estimate
==================  ===========  ==========================================
M1 and M2 rails     2.0 mV       1.0 mV over a 10.8 um span
M5 straps           3.0 mV       2.3 mV over a 10.8 um span
M6 straps           2.5 mV       1.6 mV over a 20 um span
M8, M9 and vias     6.0 mV       set by the first grid run
margin              2.25 mV
total               15.75 mV
==================  ===========  ==========================================

The strap estimates roughly double over the macros. The drop from the
chip's bumps to the feed points belongs to the chip level and adds to this
budget (Ananke-RBS integration notes, section 6).

9 Budgets
=========

9.1 Register paths
------------------

The timing budgets at the slow corner (SS, 0.63 V, 100 C) are derived in
the following table, with 30 ps setup uncertainty, 5% derate on cells and
nets, 10% on macros, about 80 ps clock-to-output and 30 ps setup for an
LVT scan flop, and about 70 ps for clock derate and local skew.

=====================================  ===============================  =========
Path                                   Derivation                       Logic
=====================================  ===============================  =========
register to register, clk_core         1,111 - 30 - 80 - 30 - 70        900 ps
register to register, clk_mc           1,000 - 30 - 80 - 30 - 60        800 ps
SRAM read data to register             1,111 - 240 - 30 - 30 - 60       750 ps
region register to enable register     as clk_core, both balanced       900 ps
enable register to gate                1,186 - 350 - 80 - 30 - 30       700 ps
=====================================  ===============================  =========

The compare stage (a 26-bit range check against every entry and the
reduction to the oldest hit) and the insert stage (fanout to every entry)
are the tightest paths in the window and are the first to check after
synthesis.

9.2 Ports
---------

The request and return ports have 420 ps outside the block and the AXI
ports 400 ps. Each budget counts from the clock edge at a register at the
mean clock arrival of its domain, as the functional constraints set it
(Ananke-RBS integration notes, section 7). The insertion delay therefore
falls out of every port path, and inputs and outputs keep the same time
inside the block. It is derived in the following table with 30 ps of
uncertainty and 80 ps of clock-to-output, the larger of clock-to-output and
setup.

===================  ==================================  ===========
Ports                Derivation                          Inside
===================  ==================================  ===========
req, ret             1,111 - 420 - 30 - 80               580 ps
axi                  1,000 - 400 - 30 - 80               490 ps
===================  ==================================  ===========

Registers on port paths must lie within 30 ps of the mean arrival of their
domain (section 6.2), because the budgets are counted at that arrival.

9.3 Crossings
-------------

Every signal between clk_core and clk_mc crosses as a Gray pointer through
a two-flop synchronizer, or as a word held stable from its write until its
pointer has crossed (the AR FIFO words and the per-beat error flags). These
paths get a set_max_delay of 1,000 ps in both directions, the clk_mc
period and the shorter of the two, and a false path for hold. A Gray
pointer changes at most once per period of its launching clock and is
sampled once per period of its capturing clock. With the skew between its
bits below both periods, no capture edge can see two successive changes
at once, so the synchronized value is always the old or the new pointer.
A held word is read no earlier than two destination edges after its
pointer changes, so the same bound leaves it more than a cycle to spare.
The reset pins are asynchronous and reach only the reset synchronizers,
bounded by one period of the synchronizing clock.

9.4 Latency
-----------

The first-tile latency is 9 cycles against a bound of 10 (section 2.2).
At the AXI port the first AR appears after at most 13 clk_core cycles
(window entry at t0 + 10, select, issue, AR FIFO write) plus 5 clk_mc
cycles (three synchronizer edges, enable register, gate and AR register),
which is 19.4 ns at the nominal clocks.

9.5 Credit loop
---------------

The credits allow 64 beats (32 bursts) in flight from issue to the pop of
the record. At one beat per core cycle that covers a round trip of 64
cycles, 71.1 ns. The block's own part of the loop is given in the
following table.

================================================  ===========
Step                                              Worst (ns)
================================================  ===========
issue to AR FIFO write (clk_core)                 1.1
AR pointer synchronizer (clk_mc, 3 edges)         3.0
AR output register (clk_mc)                       1.0
second beat after the first (clk_mc)              1.0
R input register and FIFO RAM write (clk_mc)      2.0
write pointer synchronizer (clk_core, 3 edges)    3.3
FIFO RAM read of two beats (clk_core)             2.2
pop count register and credit update (clk_core)   2.2
select before the next issue (clk_core)           2.2
total                                             18.0
================================================  ===========

With 15 to 18 ns in the block, full rate holds while the controller
returns the first beat within about 71.1 - 18 = 53 ns of the AR transfer.
Beyond that, the rate falls to about 71.1 / (L + 18) beats per cycle for a
controller latency L in ns.

9.6 Throughput
--------------

The picker issues one burst every two core cycles, which is two beats, so
the return runs at one 256-bit beat per core cycle, 32 bytes x 900 MHz =
28.8 GB/s. On clk_mc the same rate is 0.9 beats per cycle, so the AXI side
has 10% headroom. The workload run measures the rate as return beats per
thousand core cycles over 8,192 beats from the 257th, with ret_ready high
and the window supplied, and the goal is 1,000.

10 Verification
===============

A transaction-level reference model predicts the beats that each stream
receives and their data. The self-checking testbench drives only the
ports and checks against the model. Its runs are workload, idle, merge,
size_config, reset_core, reset_mc, reset_both, latency, axi_error,
backpressure, long_latency and random_mix. The axi_error run ends with the
``irq_error`` parts, six from release 1.1 and six for the keep bit from
release 1.2, and from release 1.2 random_mix sends CONFIG packets with both
values of the keep bit among error beats. The protocol and the window
pipeline are model-checked in two small Murphi models before the window
RTL is written. The project's own scripts measure insertion delay and skew
per region, utilization, the idle ratio, the SLVT share, a scan shift
through every chain, and a four-state check that no control output is
unknown after reset.

11 RTL freeze
=============

The RTL of release 1.0 is frozen at commit e755a00, and rtl/ and tb/ hold
it. Later changes to the block are patches that make applies to a copy of
those sources, and ECO scripts on the routed database, each release with a
sign-off configuration of its own. Release 1.1 changes the ``irq_error``
rule and is built as an ECO on the routed layout of release 1.0, which
``make final`` rebuilds from the checkout (runs 020 and 023). The ECO
copies the fan-in cone of each changed register from the new netlist,
sweeps the gates that fed only the old cone, and routes only the nets whose
pins changed, with every cell of release 1.0 in place. Release 1.2 adds the
keep bit of CONFIG (section 6.1) and is built from one spare cell as a
metal-only ECO on the routed layout of release 1.1 (run 024), which changes
no cell and no base layer.
``WINDOW_DEPTH`` was set to 48 after the first synthesis: at 32 entries
the block synthesized to 24,938 cells (27,183 placed), and at 48 to 32,647
cells (35,743 placed), the nearest to the planned 50,000 within the
accepted range (run 000).

The outline is derived from the frozen netlist in the following table, as
printed by the floorplan stage of run 000 (WINDOW_DEPTH 48).

===================================================  ===========
Item                                                 Value
===================================================  ===========
Standard cells, 7,486 flops at scan-flop area        5,255.4 um2
Taps (2,814 placed)                                  82.1 um2
Macros (nine)                                        4,026.2 um2
Core needed at 54%                                   17,336.7 um2
Core, 2:1 on a 2.16 um height grid                   185.76 x 92.88 um
Core area                                            17,253.4 um2
Utilization on the plan's basis                      54.3%
Die, with a 2.16 um margin                           190.08 x 97.20 um
Die area                                             18,475.8 um2
===================================================  ===========

The die area is held by a goal of the locked limits
(``die_area_um2`` from 18,470 to 18,480 um2). The south pin order is given, pin by
pin, in the Ananke-RBS interface specification, section 2.2.

12 Release 2.0
==============

Release 2.0 is a faster grade of release 1.2, with the same function and a
new layout on the same die, pins, pin order and upper grid, so that it can
take the place of 1.2 in the chip. Releases 1.0 to 1.2 stay buildable with
their final DEFs. The clocks of the two grades are given in the following
table. The ratio stays 10:9, so the crossings and the credit loop behave
cycle for cycle as in grade 1.x, and the AXI side keeps its 11% headroom
over the return rate of 32.0 GB/s.

=========  ===================  ===================
Clock      Grade 1.x            Release 2.0
=========  ===================  ===================
clk_core   900 MHz, 1.111 ns    1.0 GHz, 1.000 ns
clk_mc     1.0 GHz, 1.000 ns    1.111 GHz, 0.900 ns
scan_clk   100 MHz              100 MHz
=========  ===================  ===================

Every other target stays as specified, the port delays as absolute
figures. The macro power for the drop scales with the clock (3.4 mW for
each size RAM, 2.3 mW for each of the other macros). The sources are those
of release 1.2 with the patches in ``eco/release_2_0``: a bench patch that
makes every bench take each clock's period from the run, and a patch of the
functional constraints that sets the clocks and every bound that stands
for a period. An RTL change that the grade needs is a further patch, which
keeps the latency bound of 10 core cycles and the issue of one burst every
two cycles.

12.1 Budgets
------------

The budgets at SS are those of section 9 at the new periods, with the same
reserve of about 210 ps for uncertainty, clock-to-output, setup and clock
derate on register paths. They are given in the following table.

=====================================  =================================  =========
Path                                   Derivation                         Logic
=====================================  =================================  =========
register to register, clk_core         1,000 - 210                        790 ps
register to register, clk_mc           900 - 210                          690 ps
SRAM read data to register             1,000 - 240 - 120                  640 ps
enable register to gate                1,075 - 350 - 80 - 30 - 30         585 ps
request and return ports, inside       1,000 - 420 - 90                   490 ps
AXI ports, inside                      900 - 400 - 100                    400 ps
=====================================  =================================  =========

The port figures count from the pin to the register or from the register
output to the pin, with about 90 and 100 ps kept for uncertainty, setup,
clock-to-output and derate, so the port registers stay beside their pins.
The credit loop's 64 beats cover 64 ns at the grade's clk_core, and the
block's own part of the loop (section 9.5) shrinks with the periods to
about 16.3 ns, so full rate holds while the controller answers within
about 47 ns. The reset steps of section 5.3 at the grade's clocks give
5.0 ns for the clk_core gates and 2.7 ns for three clk_mc synchronizer
edges, so a clk_core reset alone needs 6.8 ns, and the minimum of 8
clk_core cycles (8.0 ns) stands.

12.2 Layout
-----------

The level is built from synthesis at the grade's clocks by the layout
stages in ``build/ananke_rbs/release_2_0`` (``make RELEASE=2_0``). The
floorplan stage takes the base's core through ``CORE_AREA``, and macro
places, regions, pins, trunk and grid follow from it as in the base, which
``make RELEASE=2_0 floorplan_compare`` checks item by item. The later
stages are those of the base, with the same settings, through clock trees,
repair, global and detailed routing, fill and GDS (run 030). Being a
base-layer release, the grade takes its spare clusters at placement, after
global placement and scan stitching, with a clock gate (ICGx1), a strong
buffer (BUFx12f) and a delay cell (HB2xp67) beside the logic mix of
release 1.1 in each cluster: 36 clusters of 14 cells, 3 in the intake, 3
in the size table, 18 in the window, 9 in the return and 3 in the axi
region. The planned utilization leaves them out (55.20%, and 55.56% with
them). ``[frozen]`` in its sign-off configuration holds ports, pins, pin
order, outline and the M8, M9 and V8 layers against the final DEF of
release 1.2, because the chip's bumps land on those straps; it passes on
the final DEF.

12.3 Risks
----------

The placed trial (run 028) missed setup by 9.5 ps at SS with ideal clocks,
on the issue stage: the credit test of ``u_issue`` that forms ``iss_room``,
then the ``issue_fire`` broadcast to the 48 entries and their row-hit
update. Eighteen of its 19 cells were RVT. Repair after the clock trees
closed it as expected: on the routed layout the subtraction is mostly SLVT,
the broadcast starts on a BUFx12f, and the credit path meets with
136.5 ps, so the RTL change held in reserve (the credit test registered
from the next-state counts) was not needed (run 030). The routed layout
meets setup by 32.6 ps and hold by 12.6 ps at sign-off, with the worst path
in the queue's read address. SLVT goes to logic first and to a flop only at
the launch of a path that needs it, because an SLVT flop leaks about six
times an LVT one at SS and so moves the idle ratio. The east half of the
window region is the most used part of the core, and upsizing adds to it.
The gate enable paths lose 111 ps of their cycle against grade 1.x, since
the clock reaches the gate no earlier, which leaves them 585 ps.

13 Release 1.3
==============

Release 1.3 is release 1.2 with less standard-cell power at the same
clocks (1.111 / 1.000 ns), function, ports, pins, pin order, die, upper grid
and clock insertion delay, so that it takes the place of 1.2 in a chip
without a change to the chip's clock trees. Its sources are those of 1.2,
since no RTL patch was needed, and its bench is the locked bench of 1.2.
The level ``ananke_rbs_1_3`` is built from synthesis on the base floorplan
in ``build/ananke_rbs/release_1_3`` (``make RELEASE=1_3``), with the spare
mix of release 2.0, and ``[frozen]`` holds ports, pins, pin order, outline
and the M8, M9 and V8 layers against the final DEF of 1.2. The power
targets are measured by the project's power script on the routed layouts of
1.2 and 1.3 in one run, macros left out, and are given in the following
table (run 034).

=============================================  ===========  ===========  ======
Target                                         Release 1.2  Release 1.3  Change
=============================================  ===========  ===========  ======
Workload power at SS, at least 20% lower       12.90 mW     9.37 mW      -27.4%
Leakage at SS, at least 25% lower              0.331 mW     0.098 mW     -70.5%
Idle power, no higher                          0.553 mW     0.249 mW     -55.0%
Idle ratio, at most 15%                        4.29%        2.66%        -
=============================================  ===========  ===========  ======

13.1 Leaf clock gates
---------------------

Synthesis turns the load enable of each bank of 8 to 16 registers into an
ICGx1_ASAP7_75t_L gate below the region's gate, and writes hints for the
equivalence job. The ungated branch, the synchronizers and the 1,292
registers on port paths are named as exceptions. The layout stage that
swaps the scan flops puts every gate's SE on scan_en, so shift mode opens
all of them. The tree builder then treats each leaf gate as the last stage
of its region's tree and sizes it on LVT cells (ICGx2 to ICGx8DC for 8 to
16 registers). 310 of the gates drive their banks directly; below two of
them, whose banks are spread out, the tree builder added buffers
(``clockgate$_242`` one, ``clockgate$_294`` two). There are 312 leaf
gates with 3,076 registers (intake 12, size_table 7, window 197, return 96,
axi none), and they remove 40.3% of the register clock edges of the
workload.

The regional trees keep their budget of section 6: insertion at SS is 265.5
to 301.1 ps on clk_core and 222.2 to 231.6 ps on clk_mc, and the means in
func mode stay within 7.2 ps of release 1.2's at SS and FF. In each region
the ungated sinks arrive 1.9 to 7.8 ps later on average than the gated
ones at SS.

Four banks whose load the RTL writes as an enable are not gated, because
synthesis found their enable late: the entries' burst counters and the open
rows, loaded from the picker's issue stage, the AR FIFO words, and the
slot table of the intake. Gating them would put a gate enable, which needs
its own setup one subtree earlier than its registers' clock, on the issue
stage, whose paths keep about +57 ps after leakage recovery.

13.2 Leakage recovery
---------------------

``flow/recover.tcl`` moves cells one threshold up (SLVT to LVT to RVT) and
down in size within their footprint, registers included, wherever every
path through them keeps the setup floor at SS in func mode. Cells that end
on a path under the floor go back and are not tried again, and hold at FF
and SS in both modes is read after each pass. Clock buffers, gates and root
muxes, spare and tie cells, taps and fill keep their masters. The stage
runs after repair on placement estimates with a floor of +80 ps, and again
on the extracted routed layout with a floor of +55 ps, where a move keeps
the footprint and the pins, so wires, fill and extraction stand. Repair of
the level works to a setup margin of 40 ps so that the floor can be held.
After both passes 7,332 of the 7,486 registers and 95% of all cells are
RVT, and SLVT is 0.2% of the cells.

14 Release 3.0
==============

Release 3.0 is release 1.3 laid out in an outline 10% smaller, for a
derivative chip whose row of blocks is shorter. The south edge keeps its
length, and every request, return and AXI pin keeps its layer, shape, x
position and order, so that both neighbours abut unchanged. Only the height
shrinks, by 36 rows (9.72 um). The sources, clocks (1.111 / 1.000 ns),
function, leaf gates, leakage recovery and spare mix are those of release
1.3, and the bench is the locked bench of release 1.2, whose full-window
cases keep the window depth at 48. The level ``ananke_rbs_3_0`` is built
from synthesis in ``build/ananke_rbs/release_3_0`` (``make RELEASE=3_0``).
Its outline is given in the following table beside that of releases 1.x
and 2.0.

============================================  ======================  ======================
Item                                          Releases 1.x and 2.0    Release 3.0
============================================  ======================  ======================
Die                                           190.08 x 97.20 um       190.08 x 87.48 um
Die area                                      18,475.8 um2            16,628.2 um2
Core, 2.16 um margin                          185.76 x 92.88 um       185.76 x 83.16 um
Rows                                          344                     308
Macros in the core                            4,026 um2, 23.3%        4,026 um2, 26.1%
Core less macros                              13,227 um2              11,422 um2
Utilization, floorplan basis (scan netlist)   52.6% (1.3)             58.7%
Utilization, plan basis (placed, no spares)   53.57% (1.3)            59.79%
============================================  ======================  ======================

The targets are every target of the mission except the outline, whose die
area the locked limits of 3.0 hold to 16,623 to 16,633 um2, and the power
targets of release 1.3 against release 1.2, measured by the power script
on the routed layouts of 1.2, 1.3 and 3.0 in one run. The mission's 2:1
outline at 54% stays that of releases 1.x and 2.0: no outline 10% smaller
can hold 54%, so 3.0 is a derivative with an outline of its own. The
insertion delay of 3.0 is published for the derivative chip and held to
the mission's 350 ps, 80 ps and 30 ps from the mean, not to 1.2's means.

14.1 Floorplan
--------------

Routing decides this outline. The macros keep their height, so the cut
falls on the logic between them, where release 1.3's fullest gcells are
already near 100% (design review R27). The floorplan script places the
macros first and derives every place from the outline, as the base's does:

- The queue RAM stays on the west edge, centred on the request pins' side
  of the core (origin 2.16, 26.93 um).
- The size band stays whole along the north edge, east of the queue RAM
  and its pin channel (x 18.47 to 109.35 um). Its origin is 43.296 um, the
  nearest M4-pitch origin below the core's edge, so that the RAMs' pins
  lie on their tracks.
- The FIFO RAMs stay between the ret and axi R pins, whose x positions are
  fixed (x 77.33 to 122.77 um), below the size band (R28). They stand
  2.16 um (eight rows) above the core's south edge, over a corridor that
  holds no cells, because over the RAMs only M6 runs east and west and
  the FIFO data of all four RAMs cross the row. The gap between the FIFO
  row and the size band is 11.0 um.
- The sparse strips at the macros' inner ends are 6 um (12 um in 1.x),
  since those of the FIFO row and of the size band would otherwise cover
  the whole channel between them at 30% density.

The region guides seed the placer. The window's guide keeps release 1.3's
area (4,805 um2), reaching down east of the FIFO row, so that its
horizontal demand per gcell does not rise; the axi strip keeps 24.0 um,
more than its cells need, and the return and intake regions take the rest
of the cut (return 3,358 um2, axi 2,112 um2, intake 1,356 um2). The clock
pins and the root muxes stay just east of the size band on the north edge
(x 110.3 to 111.8 um, 16 um east of the middle), where the trunk meets the
window, the largest region. The north pins keep their x positions and
order and move down with the edge.

14.2 Power grid and bumps
-------------------------

The grid keeps the layers and pitches of section 8: M5 and M6 strap pairs
every 2.7 and 5.4 um, M7 under the M9 straps, and the M8 and M9 mesh every
5 um, drawn again for the shorter core. The chip's bumps keep the 40 um
grid and the columns of the 1.x outline; two rows of each rail fit the
shorter die, placed about its middle on crossings of their rail's M8 and M9
straps (VDD at y 23.66 and 63.66 um, VSS at 21.16 and 61.16 um), which
makes 10 feed points a rail instead of 15. Leaving the M6 straps out over
the FIFO row, which would free M6 for the crossing data, raised the static
drop to 5.85% at the FIFO RAMs, so the straps stay.

14.3 Routing and timing
-----------------------

Signals stay on M2 to M7. M6 and M7 carry no pin access, so their reserve
in global routing is 15% in 3.0 (25% on the other layers and levels). Hold
repair on global routes works to 30 ps in 3.0, because the scan_in paths
into leaf-gated banks lost up to 20 ps from global routes to the extracted
layout. The floorplan was frozen on a placed trial with clock trees whose
route ended without overflow (run 037), and the release's route after
repair ended without overflow (run 038).

15 Release 4.0
==============

Release 4.0 is release 1.3 with the credit loop doubled, for a chip whose
memory controller answers a read in up to about 100 ns. At that latency
the 64 beats of release 1.3 cover only 71.1 ns of round trip and hold the
return to 0.60 of full rate (17.3 GB/s). The clocks (1.111 / 1.000 ns),
packets, ports, pins, pin order, die (190.08 x 97.20 um), upper power grid
and clock insertion delay are those of release 1.3, so that 4.0 takes the
place of 1.3 in a chip with a slower memory path. Releases 1.0 to 1.3, 2.0
and 3.0 stay buildable with their final DEFs.

The level ``ananke_rbs_4_0`` is built from synthesis in
``build/ananke_rbs/release_4_0`` (``make RELEASE=4_0``) with the flow of
release 1.3: leaf clock gates, leakage recovery and the spare mix of
release 2.0. Its sources are those of release 1.3 with the three patches
of ``eco/release_4_0`` (RTL, bench and design file). Its locked limits are
those of grade 1.x, with the macro power of the macros that 4.0 has, 3 mW
for each 256x64 RAM and 2 mW for each two-clock register file (22 mW in
all, as in 1.x). ``[frozen]`` holds ports, pins, pin order, outline and
the M8, M9 and V8 layers against the final DEF of release 1.3. The targets
and the figures that the release reached are given in the following
table. The figures of run 042 come from the routed layout, which passes
sign-off (section 15.5).

=================================================  =====================  ===================  ===
Target                                             Bound                  Release 4.0          Run
=================================================  =====================  ===================  ===
Workload, return beats per kcycle                  at least 1,000         1,000                040
latency_100ns, return beats per kcycle             at least 1,000         1,000                040
long_latency, beats per kcycle (section 10.2 of    85% of 718             673, with 64         040
the interface specification, 128 beats)                                   bursts out
First tile in the window (latency probe)           10 clk_core cycles     9 cycles             040
Die area                                           18,470 to 18,480 um2   18,475.8 um2         042
Utilization, plan basis                            58.2% +- 1.5           58.19%               041
Mean insertion in func mode against release 1.3    within 10 ps           +2.8 to +8.5 ps      042
Insertion and skew at SS                           350 ps and 80 ps       315.8 and 40.6 ps    042
Port registers from their domain's mean            30 ps                  11.2 ps              042
Setup slack at SS in func mode, after recovery     at least +50 ps        +51.3 ps             042
Idle ratio of the standard cells                   at most 15%            2.71%                042
=================================================  =====================  ===================  ===

15.1 Credit loop
----------------

The loop's figures beside those of grades 1.x and 2.0 are given in the
Ananke-RBS interface specification, sections 10.2 and 10.3. The read-data
FIFO holds 128 beats in four fakeregfile_128x64 two-clock register files
(8.36 x 33.60 um), the macro of the queue RAM, in place of the four 64x64
files. The credits allow 128 beats (64 bursts) in flight, the return
region holds 64 in-flight records of 35 bits, and the axi region holds 128
per-beat error flags, both in flops. The FIFO pointers have 8 bits with
the wrap bit. The block's own part of the loop is unchanged (section 9.5),
so the round trip of 128 clk_core cycles (142.2 ns) keeps the full rate
while the controller answers within 124.1 ns, and the rate is 1.00 at a
controller latency of 100 ns and 0.72 at 180 ns.

A 64x64 register file for the records was weighed and not taken. The
return unit would then need the head record fetched ahead of each beat, a
new hazard on the return path that the released bench has not exercised,
to save about 3% of the core.

15.2 Widths
-----------

Only the counts whose range the loop's depth bounds gain a bit (design
review R31). They are given in the following table.

=============================================  ========  ========
Count                                          1.3 bits  4.0 bits
=============================================  ========  ========
Issue count, pop count, credit test            6         7
AXI outstanding and discard counts             6         7
Return cut count                               6         7
Record write and read pointers                 6         7
Error-flag index                               6         7
Read-data FIFO pointers and synchronizers      7         8
=============================================  ========  ========

Every other width stays that of release 1.3, because its range does not
depend on the loop: the 8-entry AR crossing FIFO with its 4-bit Gray
pointers and held words, the burst and beat indices of a tile, every port
(``ret_beat`` among them), the window's per-entry fields and the 35-bit
record. Synthesis gives 31,705 cells and 8,683 registers against 29,540
and 7,486 for release 1.3, with 408 leaf clock gates against 312. All
2,240 record registers sit behind 192 leaf gates of 11 or 12 registers,
three to a record (run 040).

15.3 Bench
----------

The bench is that of release 1.2 with the period patch of release 2.0 and
a patch of release 4.0, which gives the loop's depth as one constant of
128 beats and 64 bursts. The long_latency run expects the rate of the
interface specification, section 10.2, at 128 beats (718 beats per
kcycle at 180 clk_mc cycles, of which it accepts 85%) and fails if the
outstanding bursts do not reach 64. The new run latency_100ns measures as
the workload does, with the controller's latency drawn uniformly from 95
to 105 clk_mc cycles, and must give 1,000 beats per kcycle, a goal of the
level's configuration. Sign-off allows twelve runs, so idle and latency
share one run. The loop's new limits are parts of released runs: the AR
held by ``axi_arready`` with the credits free, each reset with the loop
full, error beats at FIFO indices 64 to 127, eight pointer wraps and the
FIFO filled to 128 beats.

The bench passes 17 of 17 items on the RTL of release 4.0, with 100% of
lines and branches covered and 28 of 30 mutants caught (control 20 of 20).
On the RTL of release 1.3 it gives 629 beats per kcycle in latency_100ns
and 351 in long_latency, with 32 bursts out. Each new part was seen to
fail on a planted fault (run 040).

15.4 Floorplan
--------------

The floorplan keeps the die, core and macro places of release 1.3, except
the FIFO row, whose RAMs are 5.60 um taller. Standard cells then take 44%
of the core less macros against 38%, and the channel between the FIFO
row and the size band narrows from 22.88 to 17.28 um (design review R29).
The regions and the channel were therefore sized from a routing target,
the horizontal demand per gcell over the FIFO row and in the return region
no higher than in release 3.0's route after the trees (run 037). The
floorplan was frozen on the placed trial of run 041, after eleven
variants, and the routed layout of run 042 added a measure of detailed
routing. The measures are the following:

- The FIFO row stands 2.16 um (eight rows) above the core's south edge
  over a corridor that holds no cells, as in release 3.0, which leaves
  15.12 um between the row and the size band.
- The window's guide keeps the area of releases 1.3 and 3.0 (4,805 um2).
  A larger guide stretched the window's own nets across its middle.
- The sparse strips at the macros' inner ends are 3 um (12 um in 1.3, 6 um
  in 3.0), which gives part of the channel back to the return region.
- M6 and M7 keep a 15% reserve in global routing, and hold repair on global
  routes works to 30 ps, as in release 3.0.
- The placer spreads congested cells until its routing estimate stays
  under 0.85 of the routing capacity, which flattens the hill that the
  picker otherwise forms in the window.
- Each FIFO RAM steps east by the least multiple of 4 nm that puts an M5
  track 4 nm outside its pin edge (16, 40, 0 and 24 nm for RAMs 0 to 3),
  and detailed routing keeps vias out of pins above M3.
- Detailed routing keeps the first two M5 tracks beside each FIFO RAM's
  pin edge free of wires, with an M5 routing obstruction 0.060 um wide
  along the edge.

The last two measures are needed because the 128x64 register file runs its
M4 supply stripes to 48 nm from its pin edge, where the 64x64 file stops
them at 96 nm. In the first detailed route the router dropped vias inside
the macro wherever an M5 track lay over the pins, and the stripes'
end-of-line and spacing rules gave 645 violations. With the step and the
rule on vias the pins are reached on M4 from outside the edge, but every
pin's access via then lands on the one M5 track beside the edge, since the
pins lie on every third M4 track, 0.144 um apart. Two pins whose wires
arrive from opposite sides put their V5 cuts one M6 pitch apart on that
track, and one such knot at FIFO RAM 3 kept four violations. With the
first two tracks kept free, the vias spread over the tracks beyond, and
detailed routing ends with no violation (run 042).

The outline and utilization are given in the following table beside those
of release 1.3.

============================================  ======================  ======================
Item                                          Release 1.3             Release 4.0
============================================  ======================  ======================
Die                                           190.08 x 97.20 um       190.08 x 97.20 um
Core, rows                                    185.76 x 92.88 um, 344  185.76 x 92.88 um, 344
FIFO RAMs                                     4 x 8.36 x 28.00 um     4 x 8.36 x 33.60 um
Macros in the core                            4,026 um2, 23.3%        4,213 um2, 24.4%
Core less macros                              13,227 um2              13,040 um2
Standard cells over core less macros          38%                     44%
Channel below the size band                   22.88 um                15.12 um
Utilization, floorplan basis (scan netlist)   52.6%                   57.1%
Utilization, plan basis (placed, no spares)   53.57%                  58.19%
============================================  ======================  ======================

The mission's 54% is the utilization of the base netlist in the outline
fixed at RTL freeze (section 11). Release 4.0 keeps that outline, so its
utilization is published as a figure of its own, and its floorplan check
holds the 1.x die and core and 57.1% on the floorplan basis (design review
R30).

15.5 Routing
------------

The routes after the trees of releases 1.3, 3.0 and 4.0 are compared in
the following table, in horizontal wires per gcell (run 041).

=================================  ===========  ===========  ===========
Figure                             Release 1.3  Release 3.0  Release 4.0
=================================  ===========  ===========  ===========
Overflow after the trees           none         none         none
Channel over the FIFO row          7.84         9.15         4.63
Return region                      5.43         6.35         6.29
Axi region                         7.22         7.56         7.50
Window                             8.77         8.92         9.15
Horizontal gcells over 90%         9,150        7,760        6,900
=================================  ===========  ===========  ===========

Both targets are met. The window, for which no target was set, carries
4.3% more horizontal wires than in release 1.3, and its route has no
overflow. Repair after the trees leaves the widened counts at +87.7 ps and
the records' read on the return beat path at +92.5 ps at SS, on placement
estimates. With the measures of section 15.4, the detailed route of the
routed layout ends with no violation, and sign-off's routing, drc and lvs
checks pass (run 042).

15.6 Clocks and power
---------------------

The chip that takes release 4.0 is balanced to the insertion delays that
release 1.3 published, so each domain's mean insertion in func mode is
held within 10 ps of release 1.3's (design review R32). The figures of
the routed layout are given in the following table, in ps (run 042).

========  ======  ========  ========  ======  ======  ====
Clock     Corner  1.3 mean  4.0 mean  Change  Latest  Skew
========  ======  ========  ========  ======  ======  ====
clk_core  SS      288.4     296.9     +8.5    315.8   40.6
clk_core  FF      169.9     173.0     +3.1    181.6   23.8
clk_mc    SS      230.1     236.0     +5.9    237.5   10.5
clk_mc    FF      136.7     139.5     +2.8    141.3   8.3
========  ======  ========  ========  ======  ======  ====

The clock report passes in both modes at every corner. The core domain
has 8,225 sinks against 7,096, and the registers on port paths lie within
11.2 ps of their domain's mean. Setup at SS in func mode is +51.3 ps after
leakage recovery, and hold +21.7 ps in the worst mode and corner.

The standard-cell power of releases 1.3 and 4.0, measured in one run of
the power script at SS with the bench of release 1.2, the windows of
release 1.3 and the macros left out, is given in the following table
(run 042).

===========  ===========  ===========  ======
Figure       Release 1.3  Release 4.0  Change
===========  ===========  ===========  ======
Workload     9.37 mW      9.78 mW      +4.3%
Leakage      0.098 mW     0.116 mW     +18.7%
Idle         0.249 mW     0.265 mW     +6.3%
Idle ratio   2.66%        2.71%        \-
===========  ===========  ===========  ======

No cut against release 1.3 is aimed at, and the only power target is the
idle ratio. Most of the rise is in the return region (+20.4%), whose
registers grow from 2,095 to 3,223. The leaf gates remove 47.6% of the
register clock edges of the workload against 40.3%. The static IR drop at
SS is 1.48% on VDD and 1.53% on VSS, against the limit of 2.5%.

15.7 Risks
----------

The risks of the plan turned out as follows.

- Routing met both targets, but only with the placer's spreading at 0.85.
  The same setting left one edge over on a floorplan with a larger window
  guide, so the margin is thin.
- The records' 64-to-1 read on the path of every return beat keeps
  +92.5 ps after the trees, and the worst setup path of the routed layout
  lies in the queue's read address, outside the loop.
- Resets with the loop full pass every part of the bench. The clk_mc
  side's outstanding and discard counts wrap at 128 reads, which needs a
  clk_core reset inside the flush of an earlier one with a controller that
  holds reads for about 300 ns or more. Releases 1.0 to 1.3, 2.0 and 3.0
  have the same corner at 64 reads (run 040). Release 4.1 bounds the reads
  on AXI and closes it for the chip of release 4.0 (section 16), and
  releases 1.2.1, 2.1, 1.3.1 and 3.1 for the other chips (section 17).
- The 8-bit Gray pointer of the read-data FIFO is held by the 1,000 ps
  bounds of section 9.3, which name the pointer registers with wildcards.
  All eight bits are among the synchronizer crossings that sign-off checks,
  and they meet the bound with at least 643 ps to spare at SS (run 042).
- About 1,200 more clock sinks move the clk_core mean by +8.5 ps at SS,
  inside the tolerance of 10 ps.
- A mutant that inverts the write clock of a FIFO RAM slice survives,
  because zero-delay simulation cannot see it. Timing sign-off holds the
  macro's write side.

One risk was not foreseen by the plan. With the access vias of the FIFO
RAMs' pins on the one M5 track beside the pin edge, two write-data nets of
FIFO RAM 3 (``wdata_in[32]`` and ``wdata_in[33]``) met at its pin edge
(x 122.8 um, y 18.5 um), under the M6 supply strap pair at y 18.9 and
19.2 um. The router left a short on M5, a V5 cut spacing and two
end-of-line keep-outs there, and moving the RAM, other densities and the
M6 straps did not clear them. The M5 keep-out of section 15.4 cleared the
knot, and sign-off passes every check on the routed layout (run 042).

16 Release 4.1
==============

Release 4.1 is release 4.0 with the reads outstanding on AXI bounded at 64
after any sequence of resets, for the chip of release 4.0. Its ports, pins,
widths, macros, clocks, crossings, die and loop are those of release 4.0,
and only the AR load of the axi unit changes. The level ``ananke_rbs_4_1``
is laid out by a scripted functional ECO on the routed and filled database
of release 4.0 (``make RELEASE=4_1 eco``). Its sources are those of
release 4.0 with the patches of ``eco/release_4_1``, one for the RTL of
the axi unit and one for the bench. Its locked limits are those of release
4.0, with the same macros and die, and its goals are 1,000 return beats per
kcycle on the workload and on latency_100ns. ``[frozen]`` holds the ports,
pins, pin order, outline, clock trees, the M8, M9 and V8 layers and the
place of every cell against the final DEF of release 4.0. Releases 1.0 to
1.3, 2.0, 3.0 and 4.0 keep their final DEFs and sign-off.

The targets and what checks each are given in the following table.

============================================  ====================  ==========================================
Target                                        Bound                 Checked by
============================================  ====================  ==========================================
Workload, return beats per kcycle             at least 1,000        bench, goal of the level
latency_100ns, return beats per kcycle        at least 1,000        bench, goal of the level
Reads at the controller, with a presented AR  at most 64            bench in every run, flow model
Discard count D                               at most 64            flow model
Setup through the bound and from axi_arready  at least +50 ps       ECO stage, sign-off's slack by path class
Hold through the bound and from axi_arready   at least 0 ps         ECO stage, sign-off's slack by path class
Cells added, removed, moved or resized        0                     sign-off's frozen check and goals
Frozen items against 4.0's final DEF          no change             sign-off's frozen check
ECO netlist                                   equivalent to 4.1's   sign-off's equiv and rtl checks
                                              netlist and RTL
============================================  ====================  ==========================================

16.1 Defect
-----------

A clk_core reset restarts the credits of the clk_core side while the
bursts of its flush are still with the controller. The window can then
issue a full set of credits more, so up to twice the credits are
outstanding on AXI, 128 reads in release 4.0 against the 64 that the
Ananke-RBS interface specification promises in section 8, and 64 against
32 in releases 1.0 to 1.3, 2.0 and 3.0. A second clk_core reset inside the
flush loads the discard count D with all of them. The outstanding and
discard counts have seven bits in release 4.0 and wrap at 128, and six bits
in the earlier releases and wrap at 64. D then drops too few beats, and a
beat of a flushed burst can leave on the return channel as a new tile's
data, or a beat of a new tile is dropped.

The case needs a controller that holds reads long after the reset, as
refresh, throttling or an ECC retry can. The bench of release 4.0 failed
at 128 reads with a controller that held every read 400 clk_mc cycles
(run 040, section 15.7). Release 4.1 mends the chip of release 4.0, and
releases 1.2.1, 2.1, 1.3.1 and 3.1 mend the earlier releases with the
same bound at 32 (section 17).

16.2 AR load bound
------------------

The AXI side presents a new AR only while the bursts that the controller
has accepted and not completed, counted with the AR being presented, stay
at or below 64, the burst credits of the loop. The bound is taken from
registers only, the outstanding count and ``axi_arvalid``, and enters the
load condition beside ``ar_wake`` and ``mc_core_rst``, as follows::

   ar_room = (outstanding + axi_arvalid <= 63)
   ar_load = (ar_wake & ar_room & ~mc_core_rst) & (~axi_arvalid | axi_arready)

Once asserted, ``axi_arvalid`` still stays high with its address stable
until ``axi_arready``. In normal operation the credits of the clk_core
side bind first, because a burst leaves the AXI side's count when its
second beat arrives, before its record pops and its credit returns. The
throughput and the first-tile latency therefore do not change. After a
clk_core reset, new ARs wait in the 8-entry AR crossing FIFO, and the
window behind the FIFO's full test, until old bursts return. Ports, widths,
macros, clocks and crossings do not change, and the change lies in the
clk_mc domain, in the axi region.

The count never passes 64. Let N = outstanding + ``axi_arvalid``, both
registers, which a clk_mc reset sets to 0. The count follows
outstanding_next = outstanding + accept - done, where accept =
``axi_arvalid & axi_arready`` and done is the arrival of a burst's second
beat. N at each clk_mc edge is given in the following table.

==========================  ==============================================
Edge                        N after the edge
==========================  ==============================================
clk_mc reset                0
ar_load                     at most 64, because N is at most 63 before the
                            edge, outstanding' is at most outstanding +
                            axi_arvalid, and axi_arvalid' is 1
AR accepted, no ar_load     N - done, since the accepted AR moves from
                            axi_arvalid to outstanding
no AR accepted, no ar_load  N - done
clk_core reset              unchanged, since it touches neither register
==========================  ==============================================

Nothing else raises N, so N is at most 64 in every cycle after any
sequence of resets. The controller holds at most 64 reads, because it sees
a completion no later than the outstanding count does. D is loaded with
outstanding_next + (``axi_arvalid & ~axi_arready``), which is at most 64
and fits its seven bits.

16.3 ECO stage
--------------

The ECO script (``flow/eco_bound.tcl``) builds the bound from ten spare
cells of the axi region's clusters 1 and 2: four NOR2, four NAND2 and two
inverters. They take the inverted outputs (QN) of the count and
``axi_arvalid`` registers and form ar_room = ~o6 & ~(v & o5 & ... & o0),
where o is the outstanding count and v is ``axi_arvalid``. The bound joins
the load logic on its ``ar_wake`` leg. The two load-logic pins of
``ar_wake``, the AO32 of ``axi_arvalid``'s next state and the inverter into
the load term of the other 34 registers, move to ``ar_wake & ar_room``,
while the region's wake keeps ``ar_wake``. No cell fed by ``axi_arready``
changes (design review R35). The term is mapped from the RTL patch, not
copied as the changed registers' cones from the synthesized netlist as in
release 1.1, because synthesis folds the load condition into the
next-state logic of the 35 registers that it enables, with
``axi_arready`` and the resets; the synthesized netlist is the reference
of sign-off's equiv check.

Before routing, the stage reports slack with the extracted parasitics of
the start for every unchanged net, and it fails below +50 ps of setup or
0 ps of hold. A case with the floor at 70 ps stops it before routing. The
slacks at SS are given in the following table, in ps (run 046).

==========================================  ==============  =============
Path                                        Before routing  After routing
==========================================  ==============  =============
Setup through the bound                     +287.6          +263.3
Setup from axi_arready, 107 endpoints       +60.6           +61.1
Hold through the bound                      +91.8           +94.5
==========================================  ==============  =============

Hold from ``axi_arready`` is +31.1 ps before routing and +31.0 ps after.
The route changes 21 nets and holds every other net. No cell is added,
removed, moved or resized, and the clock trees stay as built. Sign-off's frozen check
against the final DEF of release 4.0 finds no change in ports, pins, pin
order, outline, clock tree, placement or the M8, M9 and V8 layers, with 0
cells added, removed, resized or moved and 21 nets rerouted. Its equiv
check (the ECO netlist against 4.1's synthesized netlist), rtl check
(against 4.1's RTL) and crossings check pass (run 046).

16.4 Model and bench
--------------------

The controller of the flow model now holds reads without bound across
resets, in a queue of (resets + 1) x credits bursts, and the AXI bound and
D at most the credits are invariants. The model with the rule of release
4.1 passes (27.5 M states in 79 s), and the variant flow_no_ar_bound, with
the rule of releases 1.0 to 1.3, 2.0, 3.0 and 4.0, is refuted with three
reads on AXI against two credits after one reset and two fetches
(Ananke-RBS scheduling protocol models, finding F6, run 045).

The bench of release 4.1 checks in every run that the reads which its
controller model holds, plus one while ``axi_arvalid`` is high, never
exceed 64. The count is kept across clk_core resets and cleared at a
clk_mc reset, whose cut reads never complete (design review R36). The part
reset_core_full of reset_core, with a second reset inside the flush,
expects 64 reads at the controller, not the 96 of release 4.0, with the
window held behind its full AR FIFO (R34). A new loop part, slow_flush,
runs inside the released reset_core run, because sign-off allows twelve
runs and the bench has twelve (R37). It fills the loop with a controller
that holds every read 400 clk_mc cycles, resets clk_core, lets the window
issue again and resets clk_core again inside the flush. Every tile
requested after the last reset must return its own data, nothing of a
flushed burst may leave, and the bound must hold. The check and the part
fail on the sources of release 4.0 and pass on the RTL, the synthesized
netlist and the ECO netlist of release 4.1 (run 045).

A further check holds the read-data FIFO RAMs to writes at rising edges of
clk_mc. Release 4.0's surviving mutant, slice 0's write clock inverted, is
a half-cycle path in the layout (section 15.7).

16.5 Risks
----------

The risks of the release are the following.

- The margins are thin. Setup from ``axi_arready`` was estimated at
  +60.6 ps before routing against the floor of +50 ps, and is +61.1 ps
  after it.
- The worst setup path of the design stays release 4.0's +51.3 ps, on a
  path that the ECO does not change.
- Releases 1.0 to 1.3, 2.0, 3.0 and 4.0 keep the defect. Releases 1.2.1,
  2.1, 1.3.1 and 3.1 (section 17) and 4.1 replace them, and the Ananke-RBS
  integration notes, section 17.3, give the reset sequences that avoid the
  defect on a chip that still carries a replaced release.

17 Releases 1.2.1, 2.1, 1.3.1 and 3.1
=====================================

Releases 1.2.1, 2.1, 1.3.1 and 3.1 are releases 1.2, 2.0, 1.3 and 3.0 with
the AR load bound of release 4.1 at the depth of their loop, so that at
most 32 reads are outstanding on AXI after any sequence of resets. Each
takes the place of its start in the same chip, with the start's ports,
pins, timing model, clocks, die and bumps. Release 1.2.1 also replaces
releases 1.0 and 1.1. Release 1.2 is a metal-only change of release 1.1,
so a chip of release 1.1 takes release 1.2.1 by its metal masks, and a
chip of release 1.0 with the base layers of release 1.1 as well
(Ananke-RBS integration notes, section 18.3). The levels
``ananke_rbs_1_2_1``, ``ananke_rbs_2_1``, ``ananke_rbs_1_3_1`` and
``ananke_rbs_3_1`` are laid out by the ECO stage of release 4.1 on the
routed and filled database of their start (``make RELEASE=2_1 eco``, for
example). Their sources are those of the start with the two patches of
``eco/release_1_2_1``, one for the RTL of the axi unit and one for the
bench, which apply unchanged to the sources of all four starts. Each
level's locked limits are those of its start, and ``[frozen]`` holds the
ports, pins, pin order, outline, clock trees, the M8, M9 and V8 layers and
the place of every cell against the final DEF of the start.

The targets and what checks each are given in the following table.

============================================  ====================  ==========================================
Target                                        Bound                 Checked by
============================================  ====================  ==========================================
Reads at the controller, with a presented AR  at most 32            bench in every run, flow model
Discard count D                               at most 32            flow model
Setup through the bound and from axi_arready  at least +50 ps       ECO stage before routing, its report after
Hold through the bound and from axi_arready   at least 0 ps         ECO stage before routing, its report after
Cells added, removed, moved or resized        0                     sign-off's frozen check and goals
Frozen items against the start's final DEF    no change             sign-off's frozen check
ECO netlist                                   equivalent to the     sign-off's equiv and rtl checks
                                              level's netlist and
                                              RTL
============================================  ====================  ==========================================

17.1 AR load bound at 32
------------------------

The load condition is that of section 16.2 with the bound at the 32 burst
credits of the loop, as follows::

   ar_room = ({1'b0, outstanding} + {6'd0, axi_arvalid}) <= 7'd31
   ar_load = (ar_wake & ar_room & ~mc_core_rst) & (~axi_arvalid | axi_arready)

The sum is formed in seven bits, so it cannot wrap. The proof of section
16.2 holds with 32 in place of 64 and six bits in place of seven. N =
outstanding + ``axi_arvalid`` is at most 31 before an edge at which an AR
loads and at most 32 after it, and no other edge raises it, so N is at
most 32 in every cycle after any sequence of resets. The controller holds
at most 32 reads, and D, loaded with outstanding_next + (``axi_arvalid &
~axi_arready``), is at most 32 and fits its six bits. In normal operation
the credits bind first, as in release 4.1, so the throughput and the
first-tile latency of each start do not change.

17.2 ECO stage
--------------

The ECO stage of release 4.1 (``flow/eco_bound.tcl``, ``make RELEASE=X
eco``) serves the five levels. The starts' netlists map ``ar_wake``
differently (design review R39), so the stage finds its net by function
rather than by name. ``flow/ar_wake_net.py`` evaluates the Liberty
functions of the cells fed by the QN outputs of the AR pointers' flops and
lists the nets whose function is ``ar_wake`` (the pointers differ) or its
complement (the pointers are equal). The stage takes the nets that are not
copies of another and classifies their loads by the registers that each
reaches. A load whose cone ends at registers of ``u_axi`` is AR load
logic, and one whose cone ends in ``u_clocking`` is the axi region's wake.
The load-logic pins move to the bounded net, and the region's wake keeps
``ar_wake``.

The bound is built from the flops' QN outputs as ar_room = ~o5 & ~(v & o4
& o3 & o2 & o1 & o0) for the six-bit count, where o is the outstanding
count and v is ``axi_arvalid``. Release 4.1 takes the seven-bit form of
section 16.3. The last gates depend on the polarity of the start's net, as
given in the following table.

===========================  ========================  ====================  ==================
Start's net                  Load logic takes          Last gates            Spare cells, six
                                                                             bits
===========================  ========================  ====================  ==================
ar_wake (wake net)           ar_wake & ar_room         NAND2 and inverter    10
complement (empty net)       ~ar_wake | ~ar_room       NOR2 and inverter     9
===========================  ========================  ====================  ==================

The empty form takes ~ar_room as the bound's NAND2 gives it, so it needs
one cell fewer. Before routing, the stage reports slack with the start's
extracted parasitics for every unchanged net, through the bound and from
``axi_arready``, and it fails below +50 ps of setup or 0 ps of hold. It
keeps the fill of the start unless new cells need room, so that a change
from spare cells alone keeps every base layer of the start, the threshold
implants of the fill included (design review R42). ``make masks_bound``
compares the level's GDS with its start's and fails when a layer other
than M1 to M7 and V1 to V6 differs. Release 4.1, made again so from the
final DEF of release 4.0, takes the spares, nets and slacks of run 046,
and its GDS differs from 4.0's in 12 metal and via layers and no other
(run 048).

The start of release 1.2.1 is the final DEF of release 1.2, which make
builds from the layout of release 1.0 through the ECOs of releases 1.1 and
1.2. The sub-makes of that chain run with the layout files that the level
exports taken out of their environment, so that each takes its own netlist
and constraints (design review R40).

17.3 ECO results
----------------

The start's net, the spare cells taken from the axi region's clusters 1
and 2 and the nets rerouted of each level are given in the following
table, with release 4.1 for reference (run 048).

=======  ===================  =================  ===========================  ========
Release  Start's net          Load-logic pins    Spare cells                  Nets
                                                                              rerouted
=======  ===================  =================  ===========================  ========
1.2.1    wake                 1 (OA211)          10 (3 NOR2, 4 NAND2, 3 INV)  20
2.1      empty, AND4          1 (OR3)            9 (4 NOR2, 3 NAND2, 2 INV)   19
1.3.1    wake                 1 (AND3)           10 (3 NOR2, 4 NAND2, 3 INV)  20
3.1      wake                 1 (AND3)           10 (3 NOR2, 4 NAND2, 3 INV)  20
4.1      wake                 2                  10 (4 NOR2, 4 NAND2, 2 INV)  21
=======  ===================  =================  ===========================  ========

In releases 1.2.1 and 2.1 the region's wake, an OR2 and a NAND2, is a load
of the same net as the load logic. In releases 1.3.1 and 3.1 it is a load
of a separate empty net. The slacks at SS before and after routing are given in the
following table, in ps (run 048).

=======  ===============  ===============  =========  ===============  =============
Release  Setup through    Setup from       Endpoints  Hold through     Hold from
         the bound        axi_arready                 the bound        axi_arready
=======  ===============  ===============  =========  ===============  =============
1.2.1    +277.3 / +286.2  +132.6 / +131.4  102        +102.7 / +99.1   +20.8 / +20.8
2.1      +228.8 / +215.3  +51.6 / +50.5    102        +112.2 / +115.9  +20.5 / +20.3
1.3.1    +255.7 / +238.4  +60.9 / +59.6    100        +113.0 / +113.0  +30.5 / +30.6
3.1      +205.1 / +177.3  +59.2 / +58.3    100        +119.3 / +117.9  +49.7 / +49.7
4.1      +287.6 / +263.3  +60.6 / +61.1    107        +91.8 / +94.5    +31.1 / +31.0
=======  ===============  ===============  =========  ===============  =============

No cell is added, removed, moved or resized in any level, and the clock
trees stay as built. Only spare cells gain connections, so each level is
a metal change of its start and keeps the start's base layers, as
``make masks_bound`` finds. Each of the four layouts gives SIGNOFF PASS
with ``--record`` (29 checks) and ``--release`` (30 checks), the frozen,
equiv and rtl checks among them (run 049).

17.4 Bench and model
--------------------

One bench patch applies to the bench of release 1.2, which releases 1.3
and 3.0 keep, and to that of release 2.0. The bench of the four releases checks in every run that
the reads which its controller model holds, plus one while
``axi_arvalid`` is high, never exceed 32. The count is kept across
clk_core resets and cleared at a clk_mc reset, as in release 4.1 (design
review R36). The run reset_core holds a slow flush. The controller holds
every read 400 clk_mc cycles, clk_core is reset with the loop full, the
same FETCHes are sent again, and a second reset follows 120 cycles later
inside the flush. Six FETCHes of another reference must then return their
own data. On the bound's sources the second reset finds 32 reads at the
controller, 64 R beats are dropped after it, and 192 beats of 96 ARs
follow (run 048).

On the RTL of releases 1.2 and 2.0, reset_core fails first with "33 reads
at the controller with axi_arvalid counted, at most 32 allowed" and then
with "good beat of data that the controller never returned". The planted
cases (``make bench_cases_1_2_1`` and ``make bench_cases_2_1``) fail each
check alone. With the bound check off, the data check fails, and with the
RTL bound planted at 33, which the six-bit count still holds, only the
bound check fails. On the bound's sources the sign-off bench passes 17 of
17 items at releases 1.2.1 and 2.1. At release 1.2.1 coverage is 100% of
lines and branches, and 29 of 30 mutants are caught (20 of 20 in control).
The survivor is the ``ar_empty`` read-pointer bit of run 012. No mutant
lands on the new ar_room logic, so the bound_33 case is the evidence that
the check is exact at 32 (run 048).

The flow model does not fix the depth of the loop and runs with 2 bursts
of credit, so its result for rule M6 (section 16.4) covers the bound at
32 as at 64.

17.5 Risks
----------

The risks of the releases are the following.

- The margins are thin. Setup from ``axi_arready`` in release 2.1 is
  +51.6 ps before routing and +50.5 ps after it, against the floor of
  +50 ps.
- No mutant lands on the ar_room logic. Only the planted bound of 33
  shows that the bound check is exact at 32.
- The data check of the slow flush sees a beat of a flushed burst
  because the FETCHes after the second reset read another reference in
  other slots, whose data differ from the flushed bursts'. The bound check
  does not depend on that.
- The slow flush runs at fixed timings, with reads held 400 clk_mc cycles
  and the second reset 120 cycles after the first, so the bench covers one
  phase of the second reset against the flush. The flow model covers every
  phase at its smallest size.

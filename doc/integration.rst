============================
Ananke-RBS integration notes
============================

1 Block
=======

Ananke-RBS is one flat hard block, ``ananke_rbs``, a 2:1 rectangle with
its long edge to the south. It sits between the request router of the
encoder streams and one DRAM channel's memory controller, and abuts both.
Its ports, packets, ordering rules and reset behaviour are specified in the
Ananke-RBS interface specification, and its outline, clocks and power grid
in the Ananke-RBS design plan. These notes cover what the neighbours and
the chip level must provide.

The main figures of the block are given in the following table.

=======================  ==================================================
Item                     Value
=======================  ==================================================
Die                      190.08 x 97.20 um (18,475.8 um2)
Core                     185.76 x 92.88 um, 2.16 um margin on every side
Macros                   nine SRAM macros, typical timing view only
Signal routing           M2 to M7
Power grid               M1, M2, M5 to M9, supply pins on M9
Clocks                   clk_core 900 MHz, clk_mc 1.0 GHz, scan_clk 100 MHz
Supply                   0.63 V at the slow corner (SS, 100 C)
=======================  ==================================================

These notes describe release 1.2. Its layout is a metal-only ECO on the
layout of release 1.1, which was itself an ECO on the routed layout of
release 1.0 (run 011). Release 1.1 added ten cells and removed two for the
new ``irq_error`` rule (section 8), moved the ``irq_error`` register to the
ungated branch of clk_core, and added 41 clusters of spare cells (section
12). Release 1.2 adds the keep bit of CONFIG (section 8) with one spare
cell and new wires on four nets, and changes no cell, fill included.
Ports, pins, pin order, outline, clock tree and the placement of every
cell of release 1.0 are unchanged, as sign-off's frozen checks of releases
1.1 and 1.2 confirm. Release 2.0, the 1 GHz grade of release 1.2 with a new
layout on the same die and pins, is described in section 13, release 1.3,
release 1.2 at the same clocks with leaf clock gates and leakage recovery
on a new layout, in section 14, release 3.0, release 1.3 in a shorter
outline of its own for a derivative chip, in section 15, release 4.0,
release 1.3 with the credit loop doubled for a slower memory path, in
section 16, release 4.1, release 4.0 with the reads outstanding on AXI
bounded after resets, in section 17, and releases 1.2.1, 2.1, 1.3.1 and
3.1, releases 1.2, 2.0, 1.3 and 3.0 with the reads on AXI bounded at 32,
in section 18. Release 1.2.1 replaces releases 1.0 to 1.2 (section 18.3).

Unless another run is named, every sign-off figure in these notes comes
from run 020, the sign-off record run of the layout of release 1.1, which
gave SIGNOFF PASS with 29 checks. The sign-off record run of release 1.2
(run 024) gave the same worst slacks in every mode and corner to within
1.2 ps, the same clock arrivals to within 0.2 ps and the same IR drop, so
these figures hold for release 1.2. The clock report and the hand-off views
were made on the same layout. The clock report passes in both modes at
every corner, and the scan shift passes through all eight chains of its
netlist. A figure that the ECO leaves unchanged is marked as holding for
release 1.1 and keeps the run that measured it. The flow now extracts the
layout with OpenROAD's extractor, as sign-off does (run 019), so the clock
figures of the flow are lower than those given for release 1.0.

2 Hand-off views
================

2.1 Views
---------

The views of the routed block are written into build/ananke_rbs/views by
``make views`` and read back by ``make views_check``, which loads each view
into the tool that uses it. They are listed with their use in the following
table.

============================  ===============================  ================
File                          Content                          Chip-level use
============================  ===============================  ================
ananke_rbs.lef                abstract, signal pins on M5,     floorplan,
                              M1 to M8 covered                 routing
ananke_rbs.gds                layout, macro cells empty        stream-out merge
ananke_rbs.v                  netlist without fill and taps    timing, test
                                                               patterns
ananke_rbs_{SS,TT,FF}.spef    parasitics, one extraction for   timing with the
                              all corners                      netlist
ananke_rbs_{func,shift}.sdc   constraints, times in ps and     timing with the
                              loads in fF                      netlist
ananke_rbs_func_{SS,FF}.lib   timing model of functional mode  timing as one
                                                               cell
ananke_rbs_shift_{SS,FF}.lib  timing model of scan shift mode  scan timing as
                                                               one cell
============================  ===============================  ================

VDD and VSS are pins on the block's M9 straps, which carry no obstruction,
so the chip's own M9 wiring must keep clear of them. The signal pins
straddle the south and north edges by 42 nm, and an origin on a multiple of
8.64 um keeps them on the kit's routing tracks.

The parasitics are extracted from the final database by OpenROAD with the
kit's extraction rules and via resistances, as sign-off extracts them, so
the SPEF equals sign-off's own. The rules hold one model, so the three SPEF
files are the same extraction. Each SDC ties its port budgets to a register
clock pin inside the block (section 7), so it is used with the netlist and
SPEF and not with the models.

2.2 Timing models
-----------------

Each model is one cell, ``ananke_rbs``, in a library named after its mode
and corner (``ananke_rbs_shift_SS``, for example). The chip reads the model
of the mode that it times, one library per corner. The models hold the
clock trees and the block's derates of 5% (10% on the macros), so the chip
does not derate the block again. They have no driving cells, so the chip's
own drivers of the block's inputs count in full. Their arcs are given in
the following table.

=====  ==========================  ===========================================
Mode   Pins                        Arcs
=====  ==========================  ===========================================
func   req_*, ret_* inputs         setup and hold to clk_core
func   axi_* inputs                setup and hold to clk_mc
func   outputs                     clock to output from clk_core or clk_mc
func   scan_in, scan_out           one clk_mc period, setup or clock to
                                   output only
func   scan_clk, scan_en,          none, held at 0 by the constraints
       scan_mode
shift  scan_in[7:0], scan_en       setup and hold to scan_clk
shift  scan_out[7:0]               clock to output from scan_clk
shift  functional inputs, resets   one scan period, setup only
shift  functional outputs          one scan period, clock to output
shift  scan_mode, clk_core,        none, held at 1, 0 and 0 by the
       clk_mc                      constraints
=====  ==========================  ===========================================

The 17 request data bits that the block does not read and the constant AR
outputs (axi_araddr[5:0], axi_arburst, axi_arlen and axi_arsize) have no
arc in either mode.

A chip times its scan paths through the block with the shift models, with
scan_mode held at 1 and clk_core and clk_mc held at 0 as in the shift SDC.
The arcs start and end at the block's pins, so the chip's own drivers,
wiring and tester budgets (section 10.3) come on top of them. Hold at
scan_in relies on the chip's driver. Timed without one, the model sessions
of release 1.1 read the worst scan input hold as 18.7 ps short at SS and
13.1 ps short at FF, the figures of scan_in[6] in release 1.0 (run 019).
Sign-off, with a BUFx2_ASAP7_75t_R driver, leaves 24.5 and 7.3 ps on
scan_in[6].

2.3 Read-back
-------------

The read-back checks the abstract in the router, reads each model back at
its corner and checks that every scan port has its arcs in the shift
models, and times the netlist with the views' SPEF and SDC in each mode
and corner. The worst slacks are compared with sign-off's, within 2% of the
clock period (22.2 ps). On the layout of release 1.1 all 12 items pass.

The clock-to-output times of the models are given in the following table,
in ps. In every model the earliest output is axi_araddr[8] and the latest
scan_out[5].

=====  ======  ========  ======
Mode   Corner  Earliest  Latest
=====  ======  ========  ======
func   SS      295.2     588.7
func   FF      168.9     344.3
shift  SS      303.1     597.1
shift  FF      173.1     348.5
=====  ======  ========  ======

The worst slacks of the netlist timed with the SPEF and SDC views are
given in the following table, in ps, against those of sign-off in run 020.

=====  ======  ========  ========  =====  ========
Mode   Corner  Setup     Sign-off  Hold   Sign-off
=====  ======  ========  ========  =====  ========
func   SS      118.0     130.6     27.5   27.3
func   TT      261.7     265.2     20.8   20.8
func   FF      327.1     329.9     10.0   9.8
shift  SS      4,924.9   4,924.5   24.7   24.5
shift  TT      5,255.9   5,254.0   14.2   16.5
shift  FF      5,431.5   5,428.2   4.6    7.3
=====  ======  ========  ========  =====  ========

In each mode and corner the views' slacks lie within 12.6 ps of sign-off's.
The largest gap, 12.6 ps of setup at func SS, comes from the router's
timer and not from the parasitics (run 019), so the views are pessimistic
there.

3 Pins and neighbours
=====================

3.1 South edge
--------------

The router is the south-west neighbour and the memory controller the
south-east one. Both present their ports on the block's south edge, so the
four wide channels are placed there. Every signal pin is an M5 rectangle of
0.024 x 0.084 um centred on the die edge. The groups are placed from west
to east in the order given in the following table, with the x spans of the
pin centres read from the final DEF of run 011.

=====  ======  =====  ===============  ==========  ========
Order  Group   Pins   x (um)           Neighbour   Clock
=====  ======  =====  ===============  ==========  ========
1      req     66     2.748-15.132     router      clk_core
2      ret     295    15.324-71.244    router      clk_core
3      axi R   261    128.844-178.380  controller  clk_mc
4      axi AR  47     178.572-187.308  controller  clk_mc
=====  ======  =====  ===============  ==========  ========

Each bus runs in ascending bit order from west to east, on a 0.192 um pitch
with an occasional step of 0.144 um. The centre of every pin is given in the
Ananke-RBS interface specification, section 2.2, and the DEF of run 011
matches that table pin for pin. The 57.6 um between the ret and axi R
groups hold the row of FIFO RAMs and no pins.

3.2 North edge
--------------

The 24 control pins are placed on the north edge, with the three clock pins
adjacent near its middle. Their positions in run 011 are given, west to
east, in the following table.

=============  =====  ===============  ==========================
Pins           Bits   x (um)           Clock
=============  =====  ===============  ==========================
scan_in        0-7    3.084-9.036      scan_clk
scan_out       0-7    9.900-15.852     scan_clk
rst_core_n     1      16.716           asynchronous
rst_mc_n       1      17.532           asynchronous
clk_core       1      110.604
scan_clk       1      111.084
clk_mc         1      111.612
scan_mode      1      114.012          static
scan_en        1      115.356          scan_clk
irq_error      1      116.700          clk_core
=============  =====  ===============  ==========================

The scan buses step by 0.816 or 0.864 um.

The pin positions of sections 3.1 and 3.2 hold for release 1.1. The ECO
kept every pin, the DEF of release 1.1 has the same pins as that of run
011, and the frozen check of run 020 finds no change to the ports, pins or
pin order.

4 Memory controller
===================

4.1 AXI use
-----------

The block uses only the AXI4 read address and read data channels. The
requirements on the controller's port are given in the following table.

=================================  =========================================
Item                               Requirement
=================================  =========================================
read order                         bursts return in AR order, not
                                   interleaved, because the block has no ID
ARID, RID                          not present, tie ARID to one value
ARLOCK, ARCACHE, ARPROT, ARQOS,    not present, tie to the controller's
ARREGION, ARUSER                   defaults for normal reads
burst                              two 32-byte beats, INCR, 64-byte aligned
RLAST                              on the second beat of each burst
RREADY                             driven high by the block whenever clk_mc
                                   is out of reset
reset                              the port is reset by rst_mc_n with the
                                   block, and returns no beat for an AR
                                   accepted before its reset
=================================  =========================================

For the full return rate of 28.8 GB/s, the controller must accept ARs and
return beats as fast as the Ananke-RBS interface specification, section
10.2, requires. A slower controller lowers the rate but never the
correctness of the data.

4.2 Bank mapping
----------------

The picker assumes the controller's address mapping, in which the row is
``addr[31:15]`` and the bank is ``addr[14:11] XOR addr[18:15]``. The XOR
spreads tiles that start on a page boundary over all 16 banks. A controller
with another mapping still returns correct data, but the row-hit rate of
the picker falls.

5 Clocks
========

5.1 Sources
-----------

The block takes three clocks, each on its own north pin. They are listed in
the following table.

==========  ============================  =========  ========  ===============
Pin         Source                        Frequency  Period    Held at 0
==========  ============================  =========  ========  ===============
clk_core    chip's core clock             900 MHz    1.111 ns  in test
clk_mc      memory controller's clock,    1.0 GHz    1.000 ns  in test
            asynchronous to clk_core
scan_clk    tester                        100 MHz    10.0 ns   in functional
                                                               operation
==========  ============================  =========  ========  ===============

Each clock pin drives a port buffer beside it. The buffers of clk_core and
clk_mc feed the root mux of their own domain, and the buffer of scan_clk
feeds both. With ``scan_mode`` at 1 both root muxes take scan_clk, so the
whole block shifts on the one test clock. The constraints of each mode set
the unused clocks to 0, and the block is timed only so. Every clock carries
an uncertainty of 30 ps for setup and 8 ps for hold in the block's
constraints. The clk_mc that reaches the block must be the clock of the
controller's AXI port, since the two exchange data on it without a
synchronizer.

5.2 Insertion delay
-------------------

The chip's clock trees must balance their own sinks against the block's
insertion delay. The delays from each clock pin to the block's register and
macro clock pins are given in the following table, in ps, as measured by
the clock report on the layout of release 1.1. They are late arrivals of
the rising edge, with the 5% late derate of the constraints.

========  =====  ======  ======  ========  =====  ======  ====
Clock     Mode   Domain  Corner  Earliest  Mean   Latest  Skew
========  =====  ======  ======  ========  =====  ======  ====
clk_core  func   core    SS      265.6     281.2  289.3   23.7
clk_core  func   core    FF      150.0     164.0  169.9   19.9
clk_mc    func   mc      SS      229.3     231.4  234.7   5.4
clk_mc    func   mc      FF      132.2     137.9  140.0   7.8
scan_clk  shift  core    SS      269.4     285.0  293.1   23.7
scan_clk  shift  core    FF      152.2     166.2  172.1   19.9
scan_clk  shift  mc      SS      232.6     234.7  238.0   5.4
scan_clk  shift  mc      FF      134.2     139.9  142.0   7.8
========  =====  ======  ======  ========  =====  ======  ====

The core domain has 7,096 sinks and the mc domain 404, the macros' clock
pins included. The spare flops of section 12 are not clock sinks. The
limits are 350 ps of insertion and 80 ps of skew per domain at SS
(Ananke-RBS design plan, section 6.2), and both domains meet them in both
modes. The latest sinks of the core domain lie in the window region, and
those of the mc domain on its ungated branch. The ungated branch of
clk_core now also clocks the ``irq_error`` register, and its 10 sinks
arrive from 265.6 to 274.5 ps at func SS. In shift mode scan_clk reaches
both domains, so across the whole block its sinks arrive from 232.6 to
293.1 ps at SS (60.5 ps apart) and from 134.2 to 172.1 ps at FF (37.9 ps
apart).

These delays are up to 30 ps shorter than those given for release 1.0
(288.3 to 318.9 ps for the core domain at func SS), although the clock tree
is unchanged. The flow's former extraction counted about 10% more wire
capacitance than OpenROAD's, which sign-off runs (run 019). A chip-level
tree balanced to the figures of release 1.0 should be balanced to these.

The worst clock slew at TT is 43.0 ps on the tree's buffers (clock report)
and 36.0 ps at the register clock pins (sign-off), against 60 ps. Early
arrivals, with the 0.95 derate, were not reported.

6 Power
=======

6.1 Feed points
---------------

The block's supply enters at the chip's bumps. Each rail takes 15 bumps on
a 40 um grid in three rows, the two rails alternating along each row, and
each bump lands on a crossing of its own rail's M8 and M9 straps, which is
the block's feed point. The M9 straps are 1.5 um wide and run north to
south, one VDD and one VSS strap in every 5 um. The bump sites are given in
block coordinates in the following table, and every pairing of an x with a
y of the same rail is one bump.

=====  ========================================  ===================
Rail   x (um)                                    y (um)
=====  ========================================  ===================
VDD    8.66, 48.66, 88.66, 128.66, 168.66        8.66, 48.66, 88.66
VSS    26.16, 66.16, 106.16, 146.16, 186.16      6.16, 46.16, 86.16
=====  ========================================  ===================

6.2 IR drop
-----------

The static IR drop is analysed at SS (0.63 V) with the workload's power,
and every feed point is held at the ideal supply. The limit is 2.5% per
rail, which is 15.75 mV. Any drop ahead of the feed points, in the bumps,
the package and the chip's grid, adds to the block's own, so the chip level
must keep it within what the block leaves. The drops of run 020 and the
remainder for the chip are given in the following table. They hold for
release 1.1, since the drops of run 011 were the same to 0.1 mV.

=====  ==========  ==========  ==============================  ================
Rail   Block drop  Of 0.63 V   Worst point                     Left for chip
=====  ==========  ==========  ==============================  ================
VDD    12.2 mV     1.93%       FIFO RAM 2, (110.2, 16.1) um    3.6 mV (0.57%)
VSS    12.4 mV     1.96%       FIFO RAM 1, (89.9, 16.1) um     3.4 mV (0.54%)
=====  ==========  ==========  ==============================  ================

The worst points lie over the FIFO RAMs near the south edge. Held to one
figure for both rails, the chip's share from its supply to the bumps is
3.4 mV.

6.3 Power figures
-----------------

The power figures for the macros, which the IR drop and power analyses
use, are taken from the locked limits and given in the following table.

==================  =====  ==========  ==========
Macro               Count  Each        Total
==================  =====  ==========  ==========
fakeram_256x64      4      3 mW        12 mW
fakeregfile_128x64  1      2 mW        2 mW
fakeregfile_64x64   4      2 mW        8 mW
total               9                  22 mW
==================  =====  ==========  ==========

The sign-off power check of run 020 gives 67.9 mW at SS on the workload
run, as run 011 did, so the following figures hold for release 1.1. The
macros take 55.8 mW, which is their Liberty power (33.8 mW) with the 22 mW
above added, and the standard cells 12.2 mW. At 0.63 V the block draws
about 108 mA, or 7.2 mA per bump on average. The current of each bump was
not reported. Idle standard-cell power, with clocks running and no
requests, must be at most 15% of the full-load figure.

7 Port budgets
==============

Each port budget is the time outside the block, counted from the clock edge
at a reference register inside it, so the chip's tree must clock the
neighbour's registers at the block's own arrival for the budget to hold as
written. The budgets are given in the following table, in ps.

=================  =====  ========  ============  ============
Ports              Mode   Clock     Input (min,   Output (min,
                                    max)          max)
=================  =====  ========  ============  ============
req_*, ret_*       func   clk_core  0, 420        0, 420
irq_error          func   clk_core                0, 420
axi_*              func   clk_mc    0, 400        0, 400
scan_in, scan_en   shift  scan_clk  0, 4,000
scan_out           shift  scan_clk                0, 4,000
=================  =====  ========  ============  ============

The budgets of the req, ret and axi ports are locked limits, and those of
irq_error and the scan ports are added by the sign-off configuration. Every
input is timed as driven by a BUFx2_ASAP7_75t_R and every output as loaded
with 4 fF. The constraint files constraints/func.sdc and
constraints/shift.sdc bound the remaining pins as given in the following
table.

==============================  =====  ======================================
Pins                            Mode   Constraint
==============================  =====  ======================================
rst_core_n, rst_mc_n            func   1,111 ps (clk_core) or 1,000 ps
                                       (clk_mc) to the first stage of each
                                       synchronizer, no hold
scan_in, scan_out               func   1,000 ps, no hold, not used
req_*, ret_*, axi_*, irq_error  shift  10,000 ps, no hold, held still by
                                       the tester
rst_core_n, rst_mc_n            shift  10,000 ps, no hold
scan_mode                       both   static, 0 in func and 1 in shift
==============================  =====  ======================================

The reference register of each clock is the one nearest the mean arrival
of its domain at each corner. The references of the sign-off of run 020
are given in the following table with their arrivals in ps, taken midway
between early and late arrival with sign-off's own extraction. The FF
figure belongs to the register nearest the mean at FF.

========  =====  ================================================  =====  =====
Clock     Mode   Reference register (clock pin) at SS              SS     FF
========  =====  ================================================  =====  =====
clk_core  func   ``u_size_table.hold_codes[14]$_DFFE_PP_``         257.0  151.2
clk_mc    func   ``u_axi.beat_data[128]$_DFFE_PP_``                212.4  127.6
scan_clk  shift  ``u_return.pop_count[2]$_DFFE_PP_``               258.5  152.1
========  =====  ================================================  =====  =====

The registers differ from those named for release 1.0, but their arrivals
equal those of run 011 to 0.1 ps, so the budgets stand where they stood.
The SDC views anchor the budgets at registers whose SS arrival in run 020
lies within 0.1 ps of these (``u_window.open_row[12][6]$_DFFE_PP_``,
``u_axi.beat_data[128]$_DFFE_PP_`` and
``u_window.open_row[1][14]$_DFFE_PP_``).

The slack that the block leaves inside each budget is given in the
following table, in ps, from the sign-off of run 020, with setup at SS and
hold at FF.

===========  =====  ===========  ==========  ============  ===========
Ports        Mode   Input setup  Input hold  Output setup  Output hold
===========  =====  ===========  ==========  ============  ===========
req_*        func   239.0        18.4        476.7         70.4
ret_*        func   138.3        20.2        400.7         55.9
irq_error    func                            369.8         113.7
axi_*        func   138.4        15.3        315.1         55.7
scan_in      shift  5,712.1      7.3
scan_en      shift  4,924.5      21.3
scan_out     shift                           5,577.5       114.5
===========  =====  ===========  ==========  ============  ===========

Against release 1.0 (run 011), the ret setup slacks fell by 7.9 ps at the
inputs and 20.7 ps at the outputs, because ``ret_ready`` and the
``ret_error`` register now also drive the ``irq_error`` logic. The output
hold of ``irq_error`` fell by 3.4 ps, because its register moved to the
ungated branch, and the ret input hold rose by 2.2 ps. Every other slack
moved by 1.2 ps or less.

With a minimum input delay of 0, an input may change no earlier than the
clock edge at the reference register. The block leaves 15.3 to 20.2 ps of
hold slack on its functional inputs at FF, which is all the margin there
is for a neighbour whose clock runs early against the block's.

8 Error flag
============

8.1 Rule
--------

``irq_error`` is the block's sticky error flag for the chip's interrupt
controller. It is driven by one register on clk_core and is a level,
which stays high from the clk_core edge that sets it to the edge that
clears it. From release 1.2 on, the events of the following table change
it, each at the clk_core edge given (Ananke-RBS interface specification,
sections 4.3 and 6.3).

===================================  ======  ===============================
Event                                Effect  Edge
===================================  ======  ===============================
return beat with ``ret_error`` = 1   set     the edge at which the beat
                                             transfers
packet of the reserved kind          set     its decode edge
CONFIG packet, bit 10 (keep) = 0     clear   its decode edge
CONFIG packet, bit 10 (keep) = 1     none    the flag is left as it is
clk_core reset                       clear   every edge while the
                                             synchronized reset is active
===================================  ======  ===============================

A return beat transfers at an edge where ``ret_valid`` and ``ret_ready``
are both high. Every beat that the router takes with ``ret_error`` = 1 sets
the flag, whatever the cause of the error: an AXI response other than
OKAY, an RLAST out of place, or the cut of a clk_mc reset (section 9.3).
When a set and the clear of a CONFIG fall on the same edge, the flag is
set, so that no error is lost. A clk_core reset takes precedence over
every set. The flag is cleared at the end of C1, the first clk_core cycle
in which the synchronized reset is active, and the pin is 0 from the next
cycle on (Ananke-RBS interface specification, section 11.2).

The pin takes the new value within the output budget of section 7 after
that edge, so the flag reads 1 in the cycle after an error beat. The
register is clocked by the ungated branch of clk_core, so an error beat
sets the flag even while the intake region's gate is closed because no
request is pending. The flag stays a level on clk_core, and a receiver on
another clock must synchronize it.

Software clears the flag with a CONFIG packet whose bit 10 is 0. A flag
that reads 1 after that CONFIG's decode edge reports a reserved packet
decoded after it or an error beat that transferred at that edge or later.
A driver that rewrites its slot register without reading the flag sets
bit 10, so that an error that another driver's handler has not read yet
stays flagged. The router sees each error beat itself, with its
``ret_slot`` and ``ret_tile``. The flag tells software only that an error
occurred since the last clearing CONFIG, and not which.

8.2 Earlier releases
--------------------

Before release 1.2, every CONFIG cleared the flag and bit 10 was ignored.
Drivers that write 0 to the bits that a CONFIG does not name see the same
behaviour in every release.

In release 1.0 only a reserved packet set the flag. AXI errors and the
error beats of a clk_mc reset were reported on ``ret_error`` alone and left
the flag at 0. The register was clocked by the intake gate, so a clk_core
reset that found the intake region asleep cleared the flag one cycle later
than the other outputs. Software that reads the flag as a sign of a
reserved packet alone must, from release 1.1 on, also read it as a sign of
failed reads.

Release 1.1 changed the layout of release 1.0 by an ECO for this rule. It
added ten cells and removed two in the fan-in of the register, and moved
the register's clock pin from a leaf of the intake tree to the nearest leaf
of the ungated branch. Release 1.2 added one AND term in that fan-in: the
spare AO22 ``spare_intake_0_ao0`` takes the QN outputs of ``head[45]`` and
``head[10]`` ahead of the inverter that fed the CONFIG decode (section
12.3). The output budget of ``irq_error`` is
unchanged (section 7).

9 Resets
========

9.1 Sequencing
--------------

``rst_core_n`` and ``rst_mc_n`` are asynchronous and active low, and each
is synchronized inside the block in both clock domains. The rules for the
chip's reset controller are given in the following table.

=========================  ================================================
Rule                       Value
=========================  ================================================
minimum length             8 clk_core cycles (8.89 ns) for each reset
clocks                     both clocks running during every reset
power-up                   both resets asserted together for at least the
                           minimum length, released in any order
controller port            reset by rst_mc_n, at the same time
scan_mode                  0, since 1 holds the synchronized resets
                           inactive
=========================  ================================================

The minimum length covers the synchronizers in both domains, the opening of
the clock gates and the flush of the crossing FIFO pointers. The longest
case is a clk_core reset alone, which needs 7.56 ns. The other direction
needs 7.22 ns and a clk_mc reset alone 4.6 ns. Eight clk_core cycles leave
1.3 ns for the pin edge and clock tolerance (Ananke-RBS design plan,
section 5.3). The reset pins reach only the first stages of their
synchronizers, within one period of the synchronizing clock, which the
sign-off of run 020 meets with 864.8 ps to spare on ``rst_core_n`` and
772.2 ps on ``rst_mc_n`` at SS, as run 011 did.

The size RAMs are undefined at power-up and keep their contents over
every reset. After power-up, software writes the slot registers (CONFIG)
and the size of every tile it will fetch (SIZE) before the first FETCH.

9.2 clk_core reset alone
------------------------

The router sees ``req_ready`` and ``ret_valid`` low during the reset. Every
fetch accepted before it is lost, with no beat returned, and the slot
registers and ``irq_error`` are cleared (section 8.1). Software must write
the slot registers again. A SIZE packet accepted at clk_core edge t0 is
applied if ``rst_core_n`` falls after edge t0 + 1 and no stall of the
request input holds it, while a SIZE held by a stall can wait many cycles
and may be lost (Ananke-RBS interface specification, sections 3 and 11.3).
Software must write again every size group whose SIZE may be lost. The
controller sees an AR that was already presented stay valid until it is
accepted. ``axi_rready`` stays high, and the beats of every read accepted
before the reset are taken and discarded. No new AR is presented until the
reset ends.

9.3 clk_mc reset alone
----------------------

The controller's port is reset at the same time, so its outstanding reads
are lost. The router keeps sending requests, which are accepted until the
queues and window fill. It receives every beat of every burst that was
issued before the reset, in issue order, with ``ret_error`` set and zero
data, and then normal beats for the bursts issued after the release. A
tile can therefore arrive with some error beats and some good beats, and
the router must treat the whole tile as failed and fetch it again. From
release 1.1 on, each error beat also sets ``irq_error`` as it transfers
(section 8.1). A clk_mc reset whose cut holds no beat leaves the flag as it
was.

10 Scan
=======

10.1 Pins
---------

The design has full scan, with eight chains. The scan pins and their use
are given in the following table.

============  =====  =====================================================
Pin           Width  Use
============  =====  =====================================================
scan_mode     1      1 throughout test, selects scan_clk at both roots and
                     holds the synchronized resets inactive
scan_en       1      driven by the tester on scan_clk, 1 during shift,
                     when it forces every clock gate open, and 0 for
                     each capture edge
scan_clk      1      test clock, 100 MHz
scan_in       8      chain inputs, bit n for chain n
scan_out      8      chain outputs, bit n for chain n
============  =====  =====================================================

10.2 Chains
-----------

The chains are stitched during layout, after global placement, and
``scan_out`` is tied to 0 in the RTL. Chains 0 to 6 hold the clk_core flops
and chain 7 the clk_mc flops. Each domain's flops are cut into stripes of
equal count from west to east, one stripe per chain, and each chain runs
through its stripe in a snake of four-row bands. No chain ends on the first
stage of a synchronizer. The chains of run 011 are given in the following
table, as traced from the routed netlist. They hold for release 1.1, whose
netlist traces to the same lengths and polarities, because the ECO added no
flop to a chain and moved none.

=====  ========  =====  ==================
Chain  Domain    Flops  scan_out polarity
=====  ========  =====  ==================
0      clk_core  1,012  true
1      clk_core  1,012  true
2      clk_core  1,012  true
3      clk_core  1,013  inverted
4      clk_core  1,012  true
5      clk_core  1,012  true
6      clk_core  1,013  inverted
7      clk_mc    400    true
=====  ========  =====  ==================

The 7,486 functional flops are all in chains, each once. The 41 spare flops
of section 12 are in no chain. The ASAP7 scan flop has only an inverted
output (QN), and each flop's QN drives the next flop's scan input, so the
data are inverted at every stage of a chain. A chain with an odd number of
flops therefore returns its input inverted at ``scan_out``, and the pattern
generator takes the order and polarity of every flop from the netlist of
the views. The longest chain takes 1,013 shift cycles, which is 10.13 us at
100 MHz. The scan shift check shifted patterns through all eight chains of
run 011 and of release 1.1 in the simulator, 576 bits each, without a miss.

10.3 Test sequence
------------------

``scan_mode`` is held at 1 through the whole test. Because it selects the
clock at both root muxes, it should change only while all three clocks are
at 0. The tester drives ``scan_en`` and ``scan_in`` on scan_clk within 40%
of the 10 ns period (4.0 ns) after an edge, and needs ``scan_out`` no later
than 4.0 ns before the next edge, as the shift constraints time them. The
functional inputs must be held still around each capture edge, because the
shift constraints bound them only by one scan period and check no hold on
them. clk_core and clk_mc are held at 0.

The arrivals of the scan_en and scan_mode trees at their loads are given in
the following table, in ps, as measured in shift mode at SS on the layout
of release 1.1 (late, derated). scan_mode was given a zero input delay on
scan_clk for the measurement, so its figures are the tree's own delay. The
arrival of scan_en at its port buffer includes the 4,000 ps input delay,
counted from the clock arrival at the reference register.

=========  ============  ==============  ===========  ==========
Port       Loads         At port buffer  Latest load  Tree delay
=========  ============  ==============  ===========  ==========
scan_en    5,591         4,312.7         5,240.0      927.3
scan_mode  9             20.7            208.6        187.9
=========  ============  ==============  ===========  ==========

The ninth load of scan_mode, added by release 1.1, is a gate of the
``irq_error`` logic. The tree delays are shorter than those given for
release 1.0, which came from the flow's former extraction (section 5.2).
Both trees were measured at SS only. In the sign-off of run 020 the scan_en
paths leave 4,924.5 ps of setup slack at SS and 21.3 ps of hold slack at FF
(section 7). scan_mode is static in both modes, so sign-off does not time
it.

11 Estimates from the macro views
=================================

The nine macros have only a typical Liberty view, which every corner uses.
The figures that rest on it are estimates, and are given in the following
table with their basis.

=================================  =======================================
Figure                             Basis
=================================  =======================================
macro timing, all corners          typical view derated by 10% (early
                                   0.90, late 1.10) against 5% on cells
                                   and nets, read data 218 ps after the
                                   clock, 240 ps derated
macro path slack (run 020)         setup 180.3 ps at SS (size RAM 1,
                                   ``ce_in``), hold 17.5 ps at FF (FIFO
                                   RAM 0, ``wdata_in[58]``)
power and IR drop                  the macros' Liberty power (33.8 mW in
                                   run 020) with the locked limits' 22 mW
                                   added
block timing models                the same typical macro view in the SS
                                   and FF models
=================================  =======================================

At SS a real macro would be slower than its typical view, and at FF faster,
so the derate covers setup at SS and hold at FF only as far as 10% reaches.
The chip level should keep its own margin on the paths that cross a macro
and on the supply figures of section 6 until the macros have views for
every corner.

12 Spare cells
==============

12.1 Clusters
-------------

The ECO of release 1.1 placed 41 clusters of spare cells, 451 cells in
all, for later fixes that change only metal and via layers. Each cluster
holds the eleven cells of the following table, all of the kit's LVT
flavour. A spare cell is named ``spare_<region>_<cluster>_<cell>``, with
the clusters of each region numbered from 0 (``spare_window_7_nand0``, for
example).

==============  ===================  ===========
Cell            Kit cell             In cluster
==============  ===================  ===========
inv0, inv1      INVx2_ASAP7_75t_L    2
buf0, buf1      BUFx2_ASAP7_75t_L    2
nand0, nand1    NAND2x1_ASAP7_75t_L  2
nor0, nor1      NOR2x1_ASAP7_75t_L   2
ao0             AO22x1_ASAP7_75t_L   1
flop0           SDFHx1_ASAP7_75t_L   1
tie             TIELOx1_ASAP7_75t_L  1
==============  ===================  ===========

Every input of a cluster, the flop's clock, data, scan enable and scan
input included, is tied to the net ``spare_<region>_<cluster>_low``, which
the cluster's own TIELOx1 drives. Every output is left open. The spare
flops are in no scan chain and on no clock tree, so the chains keep their
7,486 flops (section 10.2) and the clock domains their sinks (section 5.2).
A fix that uses a spare flop must also connect its clock, and the flop
stays outside the chains unless the fix stitches it in.

The spare cells are in the netlist of the views, with their tie nets, and
in the GDS. A chip-level test flow sees the spare flops as flops outside
the chains with constant inputs.

12.2 Placement
--------------

The clusters were divided among the clock regions by register count, with
at least three per region. Each cluster was placed at a centre of its
region's registers, and the cell origins of one cluster span at most
3.3 um in x and 4.3 um in y. The clusters are listed by region in the
following table, with the span of their cell origins in block coordinates.

==========  ========  =====  ============  ===========
Region      Clusters  Cells  x (um)        y (um)
==========  ========  =====  ============  ===========
intake      3         33     5.9-24.9      17.6-81.8
size_table  3         33     15.0-110.8    57.8-93.7
window      21        231    87.0-183.9    13.2-88.3
return      11        121    15.7-102.1    7.6-41.6
axi         3         33     134.7-177.8   5.4-8.9
total       41        451
==========  ========  =====  ============  ===========

The window's clusters cover the east half of the core and the return's the
south-west, with one between the FIFO RAMs. The intake's stand along the
west edge around the queue RAM, the size_table's between and beside the
size RAMs, and the axi's along the south edge east of the FIFO RAMs. The
picture of the routed layout (doc/images/layout.png) outlines every cluster
in white. The exact place of every spare cell is in the final DEF of
release 1.1.

12.3 Use in release 1.2
-----------------------

Release 1.2 used one spare cell, the AO22x1 ``spare_intake_0_ao0`` of the
intake cluster nearest the ``irq_error`` logic (3.3 um away). Its inputs
A1 and A2 left the tie net, and B1 and B2 stay tied low, so the cell is a
two-input AND. The cells left in each region are given in the following
table.

==========  ====  ====  =====  ====  ====  =====  =====
Region      INV   BUF   NAND2  NOR2  AO22  SDFH   Cells
==========  ====  ====  =====  ====  ====  =====  =====
intake      6     6     6      6     2     3      29
size_table  6     6     6      6     3     3      30
window      42    42    42     42    21    21     210
return      22    22    22     22    11    11     110
axi         6     6     6      6     3     3      30
total       82    82    82     82    40    41     409
==========  ====  ====  =====  ====  ====  =====  =====

The tie cells are not counted. The mix cannot serve every kind of change
with metal alone:

- A change that needs a new register, or a register on another clock, can
  take a spare flop only by joining its clock pin to a leaf of the tree.
  That changes the clock tree's sinks, which a metal-only release keeps,
  and the flop stays outside the scan chains unless the fix stitches it in.
- No cluster holds a clock gate, so a new gated region or a second gate on
  one region needs a base-layer release. A change of an existing gate's
  enable can be built in front of its ENA pin from gates.
- The strongest spare drivers are BUFx2 and INVx2. A net that must cross
  the die, or drive many loads, needs a stronger driver or a chain of two
  or more buffers, and each cluster holds only two.
- No cluster holds a delay cell, so a hold fix of more than a few
  picoseconds takes several spare buffers in series.
- Logic of more than a few gates per bit (a comparison of a multi-bit
  field, an adder, a multiplexer wider than two inputs) exceeds a cluster,
  and the intake and axi regions have only three clusters each.


13 Release 2.0
==============

Release 2.0 is the 1 GHz grade of release 1.2: the same function, ports
and interface, at clk_core 1.000 ns and clk_mc 0.900 ns, on a new layout
built from synthesis at those clocks (run 030). It takes the place of
release 1.2 on the chip. Sections 1 to 12 describe release 1.2; this
section gives what differs for release 2.0 and what stays. Unless another
run is named, its figures come from run 030: the whole sign-off run of
``ananke_rbs_2_0``, which gave SIGNOFF PASS with 30 checks, and the clock
report, own checks and views made on the same layout.

13.1 What stays
---------------

The die (190.08 x 97.20 um), the core, the macro places, every pin with
its layer, shape and position, the pin order, and the M8 and M9 straps with
their V8 vias are those of release 1.2, so the bump sites and feed points
of section 6 stay. Sign-off's frozen check of the level compares the final
DEF with that of release 1.2 for ports, pins, pin order, outline and the
M8, M9 and V8 layers, and all 7 items pass. The packets, ordering rules,
reset rules in cycles, scan pins and test procedure of sections 4, 8, 9
and 10 are unchanged. The scan chains keep their count, domains and
lengths (1,012 or 1,013 flops on chains 0 to 6, 400 on chain 7), but their
order and polarities follow the new placement, so the pattern generator
must take them from the netlist of the 2.0 views.

13.2 Clocks and latency
-----------------------

The clocks of the two releases are given in the following table. The
ratio stays 10:9, and the crossings and credit loop behave cycle for cycle
as in release 1.2.

==========  ===================  ===================
Pin         Release 1.2          Release 2.0
==========  ===================  ===================
clk_core    900 MHz, 1.111 ns    1.0 GHz, 1.000 ns
clk_mc      1.0 GHz, 1.000 ns    1.111 GHz, 0.900 ns
scan_clk    100 MHz, 10.0 ns     100 MHz, 10.0 ns
==========  ===================  ===================

The insertion delays from each clock pin to the block's register and macro
clock pins are given in the following table, in ps, as measured by the
clock report on the 2.0 layout (late arrivals of the rising edge with the
5% late derate). The chip's trees balance their own sinks against them.

========  =====  ======  ======  ========  ======  ====
Clock     Mode   Domain  Corner  Earliest  Latest  Skew
========  =====  ======  ======  ========  ======  ====
clk_core  func   core    SS      264.0     285.0   21.0
clk_core  func   core    FF      151.0     173.9   23.0
clk_mc    func   mc      SS      227.8     237.2   9.5
clk_mc    func   mc      FF      135.5     145.0   9.5
scan_clk  shift  core    SS      268.6     289.6   21.0
scan_clk  shift  mc      SS      232.3     241.7   9.5
scan_clk  shift  core    FF      153.6     176.5   23.0
scan_clk  shift  mc      FF      138.0     147.5   9.5
========  =====  ======  ======  ========  ======  ====

Every region meets 350 ps of insertion and 80 ps of skew at SS, and the
trunk ends in one gate per region as in release 1.2. The port budgets of
section 7 stay as absolute figures (420 ps outside on the request, return
and interrupt ports, 400 ps on the AXI ports), and the constraints still
count them from the block's mean clock arrival, so the chip's budget on
each port is unchanged in ps. Inside the block the worst request and
return input takes 405.4 ps and the worst AXI input 361.1 ps.

The latencies that the router and the memory controller see, from the
Ananke-RBS interface specification, section 10.3, are given in the
following table at each grade's clocks.

=================================  ======================  =======  =======
Figure                             Cycles                  1.2      2.0
=================================  ======================  =======  =======
First tile in the window           10 clk_core             11.1 ns  10.0 ns
First AR, axi_arvalid high         13 clk_core + 5 clk_mc  19.4 ns  17.5 ns
Return rate at full load           1 beat per clk_core     28.8     32.0
                                                           GB/s     GB/s
Credit loop round trip             64 clk_core             71.1 ns  64.0 ns
Controller latency for full rate   54 clk_core - 7 clk_mc  53.0 ns  47.7 ns
Minimum reset pulse                8 clk_core              8.9 ns   8.0 ns
=================================  ======================  =======  =======

A controller that answers an AR within 47.7 ns at the 2.0 clocks keeps the
full return rate; a slower one lowers the rate but not the correctness of
the data, as in section 4. The sign-off bench holds the AR latency at the
port. The first-tile bound of 10 clk_core cycles is held by the latency
probe, an own check of the level, which measured 9 cycles.

13.3 Timing models and views
----------------------------

``make RELEASE=2_0 views`` writes the views of the 2.0 layout into
``build/ananke_rbs/release_2_0/views``, with the files of section 2, and
``make RELEASE=2_0 views_check`` reads them back (12 of 12 items). Each
model is written in a session of its own corner. They carry the grade's
clocks, so a chip at 1 GHz reads the 2.0 models and never the 1.2 ones.
The netlist timed with the views' SPEF and SDC, against sign-off's figures,
is given in the following table, in ps.

=====  ======  =======  ========  =====  ========
Mode   Corner  Setup    Sign-off  Hold   Sign-off
=====  ======  =======  ========  =====  ========
func   SS      31.4     32.6      44.3   44.3
func   TT      175.7    175.7     27.7   27.7
func   FF      235.6    238.1     13.4   12.8
shift  SS      4,417.0  4,416.4   31.5   31.2
shift  TT      4,925.0  4,926.3   21.2   20.1
shift  FF      5,197.5  5,199.2   13.4   12.6
=====  ======  =======  ========  =====  ========

The shift models' clock to output spans 309.3 to 659.2 ps at SS and 177.8
to 378.9 ps at FF. The functional setup margin of the grade is a quarter
of that of release 1.2 (+130.6 ps), so a chip should keep the block's
paths in its own flat timing where it can.

13.4 Power and supply
---------------------

The power of the whole workload at SS is 75.8 mW against 67.9 mW for
release 1.2, of which the macros take 62.4 mW and leakage 1.44 mW. The
standard cells take 0.518 mW at idle and 14.29 mW in the workload window,
an idle ratio of 3.62%. The static IR drop, with the grade's macro power of
3.4 mW for each size RAM and 2.3 mW for each of the other macros, is 2.16%
on VDD and 2.20% on VSS against the limit of 2.5% (1.93% and 1.96% in
release 1.2). Its worst points are at the FIFO RAMs near the south edge.
These figures rest on the macros' typical views and stated power (section
11), and each macro's power enters the drop twice, from Liberty and from
the stated figure, as in release 1.2.

13.5 Spare cells
----------------

Release 2.0 takes its spare clusters at placement, not in an ECO, and each
cluster holds the eleven cells of section 12 and three more: a clock gate
``icg0`` (ICGx1_ASAP7_75t_L), a strong buffer ``drive0``
(BUFx12f_ASAP7_75t_L) and a delay cell ``delay0`` (HB2xp67_ASAP7_75t_R).
Every input, the clock gate's clock and enables included, is tied to the
cluster's TIELOx1, and every output is open. The clusters by region are
given in the following table.

==========  ========  =====
Region      Clusters  Cells
==========  ========  =====
intake      3         42
size_table  3         42
window      18        252
return      9         126
axi         3         42
total       36        504
==========  ========  =====

With them a metal-only release of the grade can add a gated branch in any
region, drive a long or heavily loaded net from one cell, and mend a hold
miss of a few tens of picoseconds with one delay cell in each cluster,
three of the gaps that section 12.3 lists for release 1.2. New registers still
need their clock pins joined to a leaf of the tree, and wide logic still
exceeds a cluster. No spare cell of release 2.0 is in use.

14 Release 1.3
==============

Release 1.3 is release 1.2 with less standard-cell power: the same
function, ports, interface and clocks (clk_core 1.111 ns, clk_mc 1.000 ns),
on a new layout built from synthesis with leaf clock gates and leakage
recovery. It takes the place of release 1.2 on the chip without a change to
the chip's clock trees. Sections 1 to 12 describe release 1.2; this section
gives what differs for release 1.3 and what stays. Unless another run is
named, its figures come from run 034: the sign-off run of
``ananke_rbs_1_3``, which gave SIGNOFF PASS, and the clock report, own
checks and views made on the same layout.

14.1 What stays
---------------

The die (190.08 x 97.20 um), the core, the macro places, every pin with its
layer, shape and position, the pin order, and the M8 and M9 straps with
their V8 vias are those of release 1.2, so the bump sites and feed points
of section 6 stay. Sign-off's frozen check of the level compares the final
DEF with that of release 1.2 for ports, pins, pin order, outline and the
M8, M9 and V8 layers, and all 7 items pass. The clocks, port budgets,
packets, ordering rules, reset rules, scan pins and test procedure of
sections 4 to 10 are unchanged, and so are the latencies of the interface.
The mean insertion delay of each domain in func mode stays within 10 ps of
release 1.2's at SS and FF (section 14.2).

14.2 Insertion delay
--------------------

The insertion delays of release 1.3 from each clock pin to the block's
register and macro clock pins are given in the following table beside the
means of release 1.2 (section 5.2), in ps, as measured by the clock report
(late arrivals of the rising edge with the 5% late derate).

========  =====  ======  ======  ========  =====  ======  ====  ========
Clock     Mode   Domain  Corner  Earliest  Mean   Latest  Skew  1.2 mean
========  =====  ======  ======  ========  =====  ======  ====  ========
clk_core  func   core    SS      265.5     288.4  301.1   35.6  281.2
clk_core  func   core    FF      150.6     169.9  178.2   27.7  164.0
clk_mc    func   mc      SS      222.2     230.1  231.6   9.5   231.4
clk_mc    func   mc      FF      131.1     136.7  138.7   7.6   137.9
scan_clk  shift  core    SS      269.9     292.8  305.5   35.6  285.0
scan_clk  shift  core    FF      153.1     172.4  180.8   27.7  166.2
scan_clk  shift  mc      SS      228.0     236.0  237.5   9.5   234.7
scan_clk  shift  mc      FF      134.3     139.9  141.9   7.6   139.9
========  =====  ======  ======  ========  =====  ======  ====  ========

The clk_core mean moves by +7.2 ps at SS and +5.9 ps at FF, and the clk_mc
mean by -1.3 and -1.2 ps, all within the tolerance of 10 ps. The skew of
clk_core grows from 23.7 to 35.6 ps at SS, inside the limit of 80 ps, and
the registers on port paths stay within 15.4 ps of their domain's mean, so
the port budgets of section 7 stand as they are. A chip balanced to release
1.2 can keep its trees.

14.3 Leaf clock gates
---------------------

Below the five regional gates, 312 leaf clock gates (LVT ICG cells, ICGx2
to ICGx8DC) each clock a bank of 8 to 16 registers that share a load
enable: 12 in the intake, 7 in the size table, 197 in the window and 96 in
the return region, none in the axi region. Their 3,076 registers get 40.3%
fewer clock edges on the workload. Every leaf gate's SE is scan_en, so in
shift mode every gate is open and the chains shift as before. The ungated
branch, the synchronizers and the 1,292 registers on port paths have no
leaf gate.

14.4 Power
----------

The standard cells of the two releases, measured in one run of the power
script at SS with the macros left out, are given in the following table, in
mW.

===========================  ===========  ===========
Figure                       Release 1.2  Release 1.3
===========================  ===========  ===========
Workload                     12.90        9.37
Registers, workload          7.43         4.30
Clock tree, workload         3.11         2.94
Logic, workload              2.36         2.14
Leakage                      0.331        0.098
Idle                         0.553        0.249
Idle ratio                   4.29%        2.66%
===========================  ===========  ===========

Sign-off's power of the whole block on the workload at SS is 64.7 mW
against 67.9 mW for release 1.2, with 55.8 mW in the macros in both and
block leakage of 1.26 mW against 1.49 mW. The worst static IR drop is
1.95% against 1.96% for release 1.2 and the limit of 2.5%, with each
macro's power entering the drop twice as in release 1.2. Leakage recovery put 7,332 of the 7,486 registers and 95% of
all cells on RVT; the SLVT share is 0.2%.

14.5 Timing models and views
----------------------------

``make RELEASE=1_3 views`` writes the views of the 1.3 layout into
``build/ananke_rbs/release_1_3/views``, with the files of section 2, and
``make RELEASE=1_3 views_check`` reads them back (12 of 12 items). Each
model is written in a session of its own corner. The netlist timed with
the views' SPEF and SDC, against sign-off's figures, is given in the
following table, in ps.

=====  ======  =======  ========  =====  ========
Mode   Corner  Setup    Sign-off  Hold   Sign-off
=====  ======  =======  ========  =====  ========
func   SS      54.9     56.1      47.0   47.0
func   TT      217.0    216.8     31.2   31.2
func   FF      298.3    298.0     16.7   16.7
shift  SS      4,686.9  4,687.8   24.2   25.2
shift  TT      5,100.7  5,102.3   16.8   15.0
shift  FF      5,326.1  5,329.0   10.0   7.7
=====  ======  =======  ========  =====  ========

The models' clock to output spans 178.6 to 384.0 ps at FF and 317.9 to
724.0 ps at SS in func mode. Setup at SS keeps the floor of +50 ps after
leakage recovery, so later metal fixes have room, but it is below release
1.2's +130.6 ps, since recovery spends the rest on leakage.

14.6 Spare cells and scan chains
--------------------------------

Release 1.3 takes its spare clusters at placement with the mix of release
2.0 (section 13.5): 32 clusters of 14 cells, 3 in the intake, 3 in the size
table, 17 in the window, 6 in the return and 3 in the axi region. Leakage
recovery leaves them alone, so every cluster keeps the cells, sizes and
thresholds of the mix. The scan chains keep their count, domains and
lengths (1,012 or 1,013 flops on chains 0 to 6, 400 on chain 7), but their
order and polarities follow the new placement, so the pattern generator
must take them from the netlist of the 1.3 views.

15 Release 3.0
==============

Release 3.0 is release 1.3 laid out again in a shorter outline of its own,
190.08 x 87.48 um, for a derivative chip whose row of blocks is shorter
(Ananke-RBS design plan, section 14). Its sources, netlist, function,
ports, clocks (clk_core 1.111 ns, clk_mc 1.000 ns), leaf clock gates and
spare mix are those of release 1.3, and its south edge abuts the same
router and memory controller with every pin in place. It does not take the
place of release 1.3 in the chip of the 1.x releases. The derivative chip
has bumps of its own and balances its clock trees to the insertion delays
of section 15.3. Section 14 describes release 1.3, and this section gives
what differs for release 3.0 and what stays. Unless another run is named,
its figures come from run 038, the sign-off run of ``ananke_rbs_3_0`` with
``--record``, which gave SIGNOFF PASS with 29 checks, and from the clock
report, own checks and views made on the same layout, whose final DEF has
the digest 522cb165...faf1.

15.1 Outline and pins
---------------------

The die is 190.08 x 87.48 um (16,628.2 um2), 9.72 um (36 rows) shorter
than that of release 1.3. The core is 185.76 x 83.16 um inside the 2.16 um
margin and holds 308 rows. The macros keep their sizes and sides: the
queue RAM on the west edge, the four size RAMs along the north edge and
the four FIFO RAMs between the ret and axi R pins. The size RAMs stand
0.024 um below the core's north edge, the nearest origin on the M4 pitch,
and the FIFO row stands 2.16 um (eight rows) above the core's south edge
over a corridor that holds no cells (Ananke-RBS design plan, section 14.1).

The 669 south pins are those of release 1.3, with the same layer (M5),
shape, x position and order, so section 3.1 holds for release 3.0
unchanged. The project's pin check holds every south pin to the final DEF
of release 1.3 and passes 669 of 669. The 24 north pins keep their order
and x positions and move down with the edge by 9.72 um. Each is the M5
rectangle of 0.024 x 0.084 um of section 3.1, centred on the die's north
edge. Their positions in the final DEF are given, west to east, in the
following table.

=======  ==========  =====  ===============  ======
Group    Pins        Bits   x (um)           y (um)
=======  ==========  =====  ===============  ======
west     scan_in     0-7    3.084-9.036      87.480
west     scan_out    0-7    9.900-15.852     87.480
west     rst_core_n  1      16.716           87.480
west     rst_mc_n    1      17.532           87.480
clocks   clk_core    1      110.604          87.480
clocks   scan_clk    1      111.084          87.480
clocks   clk_mc      1      111.612          87.480
control  scan_mode   1      114.012          87.480
control  scan_en     1      115.356          87.480
control  irq_error   1      116.700          87.480
=======  ==========  =====  ===============  ======

The x positions and the steps of the scan buses are those of section 3.2,
and only y has changed, from 97.200 um. Sign-off's frozen check of the
level holds the ports and the pin order against the final DEF of release
1.3 (2 of 2 items). The abstract of the 3.0 views is 190.08 x 87.48 um,
with 669 pins on the south edge and 24 on the north edge, all on M5.

15.2 Upper grid and feed points
-------------------------------

The grid keeps the layers, widths and pitches of section 6.1, drawn again
for the shorter core. The M9 straps run north to south at the x positions
of release 1.3, VDD from x = 8.66 um and VSS from x = 6.16 um, one of each
in every 5 um. The M8 straps run east to west on the same pitch, VDD from
y = 8.66 um up to 83.66 um and VSS from y = 6.16 um up to 81.16 um, 16 of
each against 18 in release 1.3. The M6 straps stay over the FIFO row.
Leaving them out there freed M6 for the FIFO data that cross the row, but
the RAMs' M5 straps then reached M6 only beyond it, and the static drop
rose to 5.85% at the FIFO RAMs.

The derivative chip's bumps keep the 40 um grid and the columns of
section 6.1. Two rows of each rail fit the shorter die, placed about its
middle, which makes 10 bumps a rail instead of 15. Each bump lands on a
crossing of its own rail's M8 and M9 straps, which is the block's feed
point. The bump sites are given in block coordinates in the following
table, and every pairing of an x with a y of the same rail is one bump.
They are the supply points of the sign-off configuration of release 3.0.

=====  ========================================  ==============
Rail   x (um)                                    y (um)
=====  ========================================  ==============
VDD    8.66, 48.66, 88.66, 128.66, 168.66        23.66, 63.66
VSS    26.16, 66.16, 106.16, 146.16, 186.16      21.16, 61.16
=====  ========================================  ==============

The static drop at SS, with every feed point held at the ideal supply as
in section 6.2, is given in the following table with the remainder of the
2.5% limit (15.75 mV) for the chip.

=====  ==========  ==========  ==============================  ================
Rail   Block drop  Of 0.63 V   Worst point                     Left for chip
=====  ==========  ==========  ==============================  ================
VDD    12.6 mV     2.00%       FIFO RAM 2, (110.2, 18.2) um    3.2 mV (0.50%)
VSS    12.8 mV     2.03%       FIFO RAM 1, (89.9, 18.2) um     2.9 mV (0.47%)
=====  ==========  ==========  ==============================  ================

Held to one figure for both rails, the chip's share from its supply to the
bumps is 2.9 mV, against 3.4 mV in section 6.2. With 10 bumps a rail,
each bump also carries more current. At 0.63 V the block's 64.46 mW
(section 15.4) is about 102 mA, or 10.2 mA per bump on average, against
7.2 mA in section 6.3. Each macro's power enters the drop twice, as in
release 1.2.

15.3 Clocks and insertion delay
-------------------------------

The clock pins, sources, frequencies and constraints are those of section
5.1. Release 3.0 does not take the place of release 1.3, so its insertion
delays are not held to those of release 1.3 or 1.2, and the derivative
chip balances its own sinks against the figures of release 3.0. The
insertion delays from each clock pin to the block's register and macro
clock pins are given in the following table, in ps, as measured by the
clock report (late arrivals of the rising edge with the 5% late derate),
beside the means of release 1.3 (section 14.2).

========  =====  ======  ======  ========  =====  ======  ====  ========
Clock     Mode   Domain  Corner  Earliest  Mean   Latest  Skew  1.3 mean
========  =====  ======  ======  ========  =====  ======  ====  ========
clk_core  func   core    SS      267.4     285.0  297.6   30.2  288.4
clk_core  func   core    FF      151.4     167.0  175.6   24.2  169.9
clk_mc    func   mc      SS      217.9     226.6  229.1   11.2  230.1
clk_mc    func   mc      FF      124.1     134.0  136.8   12.8  136.7
scan_clk  shift  core    SS      272.3     289.9  302.5   30.2  292.8
scan_clk  shift  core    FF      154.1     169.7  178.3   24.2  172.4
scan_clk  shift  mc      SS      222.5     231.2  233.7   11.2  236.0
scan_clk  shift  mc      FF      126.7     136.6  139.4   12.8  139.9
========  =====  ======  ======  ========  =====  ======  ====  ========

Every mean is earlier than that of release 1.3, the clk_core mean by
3.4 ps at SS and 2.9 ps at FF, the clk_mc mean by 3.5 and 2.7 ps, and the
means of scan_clk in shift mode by 2.7 to 4.8 ps. The skew of clk_core
at SS is 30.2 ps against 35.6 ps in release 1.3. Both domains meet the
limits of 350 ps of insertion and 80 ps of skew at SS in both modes
(Ananke-RBS design plan, section 6.2). The core domain has 7,096 sinks and
the mc domain 404, as in release 1.3, and the 312 leaf gates sit below the
regional gates as in section 14.3. In each region the ungated sinks
arrive 0.9 to 13.8 ps later on average than the gated ones at SS.

The 984 clk_core and 308 clk_mc registers on port paths lie within
11.4 ps of their domain's mean at SS and 10.8 ps at FF, against the limit
of 30 ps, so the port budgets of section 7 hold when they are counted from
the means of the table above. The worst clock-pin slew is 49.8 ps at SS,
44.4 ps at TT and 43.9 ps at FF, against 60 ps at TT.

15.4 Power
----------

The standard cells of the three releases, measured in one run of the power
script on their routed layouts at SS with the macros left out, are given in
the following table, in mW.

===========================  ===========  ===========  ===========
Figure                       Release 1.2  Release 1.3  Release 3.0
===========================  ===========  ===========  ===========
Workload                     12.90        9.37         9.13
Registers, workload          7.43         4.30         4.28
Clock tree, workload         3.11         2.94         2.68
Logic, workload              2.36         2.14         2.17
Leakage                      0.331        0.098        0.115
Idle                         0.553        0.249        0.262
Idle ratio                   4.29%        2.66%        2.87%
===========================  ===========  ===========  ===========

Against release 1.2 the workload power of release 3.0 is 29.2% lower and
its leakage 65.2% lower, so release 3.0 meets the power targets of
release 1.3 (Ananke-RBS design plan, section 13). Against release 1.3 in
the same run, its workload power is 2.6% lower and its clock tree 8.8%
lower, with 604 clock cells against 657. Its leakage is 18% higher,
because leakage recovery in the shorter core kept more LVT and SLVT cells
(SLVT leakage 0.022 against 0.007 mW). After both passes of recovery the
cells are 277 SLVT, 2,301 LVT and 40,334 RVT, with 7,391 of the 7,486
registers on RVT, and the SLVT share is 0.7% (0.2% in release 1.3).

Sign-off's power of the whole block on the workload at SS is 64.46 mW
against 64.7 mW for release 1.3, with 55.77 mW in the macros and block
leakage of 1.28 mW against 1.26 mW.

15.5 Timing models and views
----------------------------

``make RELEASE=3_0 views`` writes the views of the 3.0 layout into
``build/ananke_rbs/release_3_0/views``, with the files of section 2, and
``make RELEASE=3_0 views_check`` reads them back (12 of 12 items). Each
model is written in a session of its own corner and holds the clock trees
of release 3.0, so the derivative chip reads the 3.0 models and never
those of release 1.3. The netlist timed with the views' SPEF and SDC,
against sign-off's figures, is given in the following table, in ps.

=====  ======  =======  ========  =====  ========
Mode   Corner  Setup    Sign-off  Hold   Sign-off
=====  ======  =======  ========  =====  ========
func   SS      55.1     55.4      64.4   64.4
func   TT      221.5    221.4     40.2   40.5
func   FF      305.3    304.6     23.1   23.3
shift  SS      4,593.7  4,594.2   57.7   58.3
shift  TT      5,054.4  5,054.0   36.6   37.7
shift  FF      5,307.4  5,307.7   22.6   24.3
=====  ======  =======  ========  =====  ========

In every mode and corner the views lie within 1.7 ps of sign-off, and the
largest gap is hold in shift mode at FF. The clock-to-output times of the
models are given in the following table, in ps. In every model the
earliest output is axi_araddr[15] and the latest scan_out[6].

=====  ======  ========  ======
Mode   Corner  Earliest  Latest
=====  ======  ========  ======
func   SS      313.7     715.6
func   FF      175.5     380.8
shift  SS      322.0     724.1
shift  FF      179.9     385.1
=====  ======  ========  ======

In func mode they lie 3.1 to 8.4 ps below those of release 1.3 (317.9 to
724.0 ps at SS and 178.6 to 384.0 ps at FF). Setup at SS keeps the floor
of +50 ps after leakage recovery, at +55.4 ps against +56.1 ps for release
1.3.

15.6 Spare cells and scan chains
--------------------------------

Release 3.0 takes its spare clusters at placement with the mix of release
2.0 (section 13.5), and the spare mix check finds that mix in 32 of 32
clusters. The clusters of the final DEF are given by region in the
following table.

==========  ========  =====
Region      Clusters  Cells
==========  ========  =====
intake      3         42
size_table  3         42
window      17        238
return      6         84
axi         3         42
total       32        448
==========  ========  =====

These are the counts of release 1.3, and leakage recovery leaves the
spares alone as it does there. The 32 spare flops stand outside the scan
chains.

The scan chains keep the count, domains and lengths of section 10.2. The
floorplan check traces them on the placed layout, and the netlist of the
3.0 views traces to the same lengths and scan_out polarities. They are
given in the following table.

=====  ========  =====  ==================
Chain  Domain    Flops  scan_out polarity
=====  ========  =====  ==================
0      clk_core  1,012  true
1      clk_core  1,012  true
2      clk_core  1,012  true
3      clk_core  1,013  inverted
4      clk_core  1,012  true
5      clk_core  1,012  true
6      clk_core  1,013  inverted
7      clk_mc    400    true
=====  ========  =====  ==================

The order of the flops in each chain, and with it the polarity of each
flop, follows the new placement. The pattern generator must therefore take
both from the netlist of the 3.0 views and not from that of release 1.3.
The longest chain still takes 1,013 shift cycles.

15.7 What differs from release 1.3
----------------------------------

The items of release 3.0 that differ from release 1.3 are given in the
following table.

=====================================  ======================  ======================
Item                                   Release 1.3             Release 3.0
=====================================  ======================  ======================
Die                                    190.08 x 97.20 um       190.08 x 87.48 um
Die area                               18,475.8 um2            16,628.2 um2
Core, rows                             185.76 x 92.88 um, 344  185.76 x 83.16 um, 308
North pins, y                          97.200 um               87.480 um
Bumps per rail                         15, in three rows       10, in two rows
M8 straps per rail                     18                      16
Static IR drop, worst rail             1.95%                   2.03%
Mean insertion, func, clk_core SS/FF   288.4 / 169.9 ps        285.0 / 167.0 ps
Mean insertion, func, clk_mc SS/FF     230.1 / 136.7 ps        226.6 / 134.0 ps
Skew of clk_core, SS                   35.6 ps                 30.2 ps
Standard cells, workload               9.37 mW                 9.13 mW
Standard-cell leakage                  0.098 mW                0.115 mW (+18%)
Block power at SS, sign-off            64.7 mW                 64.46 mW
Setup slack, SS func                   +56.1 ps                +55.4 ps
Hold slack, all modes and corners      +7.7 ps                 +23.3 ps
Hold repair on global routes           20 ps                   30 ps
Utilization, floorplan / plan basis    52.6% / 53.57%          58.7% / 59.79%
FIFO row                               on the core's edge      2.16 um above it
Size RAMs                              on the core's edge      0.024 um below it
Sparse strips at macros' inner ends    12 um                   6 um
Global-route reserve on M6 and M7      25%                     15%
=====================================  ======================  ======================

The insertion means are 2.7 to 4.8 ps earlier in every mode, domain and
corner (section 15.3). The higher hold slack comes from hold repair on
global routes to 30 ps, because the scan_in paths into leaf-gated banks
lost up to 20 ps between global routes and the extracted layout. The
window's guide keeps the area of release 1.3 (4,805 um2), and its
horizontal demand per gcell after the clock trees is 1.7% above that of
release 1.3 (8.92 against 8.77 wires, run 037).

The sources and netlist, function, ports, pin order, south pins, clocks
and their constraints, port budgets, leaf clock gates, leakage recovery,
spare mix and window depth (48) are those of release 1.3. So are the
packets, ordering rules, reset rules, scan pins and test procedure of
sections 4 to 10, and the latencies of the interface.

16 Release 4.0
==============

Release 4.0 is release 1.3 with the credit loop doubled, for a chip whose
memory controller answers a read in up to about 100 ns (Ananke-RBS design
plan, section 15). Its ports, pins, pin order, die, clocks (clk_core
1.111 ns, clk_mc 1.000 ns), packets and upper grid are those of release
1.3, and its clock insertion delays are held to those of release 1.3, so
it takes the place of 1.3 in such a chip without a change to the chip's
clock trees or bumps. Section 14 describes release 1.3, and this section
gives what differs for release 4.0 and what stays. Figures of the loop
come from the Ananke-RBS interface specification and from run 040. Figures
of the layout come from run 042, the sign-off run of ``ananke_rbs_4_0`` on
the routed layout with ``--record``, which passes every check, and from
the clock report and own checks made on the same layout. Its views were
read back in run 043, and run 044 rebuilt it from a clean clone and
passed its release runs.

16.1 Memory controller
----------------------

The controller sees the AXI port of section 4.1 with a deeper loop behind
it. Up to 64 reads can be outstanding on AXI, and the controller must
accept 64 outstanding reads. ``axi_rready`` stays high whenever clk_mc is
out of reset, because the credits guarantee room in the read-data FIFO of
128 beats. The figures that depend on the loop are given in the following
table beside those of release 1.3 (Ananke-RBS interface specification,
section 10.3).

==================================  ================  ================
Figure                              Release 1.3       Release 4.0
==================================  ================  ================
Bursts outstanding on AXI, at most  32                64
Read-data FIFO                      64 beats          128 beats
Credit loop round trip              71.1 ns           142.2 ns
Controller latency for full rate    53.0 ns           124.1 ns
Return rate at L = 100 ns           0.60, 17.3 GB/s   1.00, 28.8 GB/s
Return rate at L = 180 ns           0.36, 10.3 GB/s   0.72, 20.7 GB/s
==================================  ================  ================

A controller that returns the first beat within 124.1 ns of the AR
transfer keeps the full rate of 28.8 GB/s. The bench measures 1,000 beats
per kcycle with a controller latency of 95 to 105 clk_mc cycles, and 673
at 180 cycles, where the formula of the interface specification gives
718 (run 040). The first tile, the first AR and the minimum reset pulse
of 8 clk_core cycles keep the figures of release 1.3.

The reset rules of the Ananke-RBS interface specification, section 11,
stay as they are, but with the loop full they reach twice the range of
release 1.3. A clk_core reset alone discards up to 64 bursts (128 beats)
that the controller returns after it, and a clk_mc reset alone cuts up to
64 in-flight records, which leave as 128 error beats that each set
``irq_error`` (sections 11.3 and 11.4 of the interface specification).
The bench checks each reset with the loop full, a second clk_core reset
inside the flush of the first among them (run 040). Run 040 lists one
corner as open. A clk_core reset inside the flush of an earlier one, with
a controller that holds reads for about 300 ns or more, can take the
clk_mc side's outstanding and discard counts past 128 reads, where they
wrap. Releases 1.0 to 1.3, 2.0 and 3.0 have the same corner at 64 reads.
Release 4.1 removes it for this chip (section 17), and releases 1.2.1,
2.1, 1.3.1 and 3.1 for the others (section 18).

16.2 Clocks and insertion delay
-------------------------------

The clock pins, sources, frequencies and constraints are those of section
5.1. The insertion delays of release 4.0 from each clock pin to the
block's register and macro clock pins are given in the following table
beside the means of release 1.3 (section 14.2), in ps, as measured by the
clock report on the layout of run 042 (late arrivals of the rising edge
with the 5% late derate).

========  =====  ======  ======  ========  =====  ======  ====  ========
Clock     Mode   Domain  Corner  Earliest  Mean   Latest  Skew  1.3 mean
========  =====  ======  ======  ========  =====  ======  ====  ========
clk_core  func   core    SS      275.2     296.9  315.8   40.6  288.4
clk_core  func   core    FF      157.8     173.0  181.6   23.8  169.9
clk_mc    func   mc      SS      227.0     236.0  237.5   10.5  230.1
clk_mc    func   mc      FF      132.9     139.5  141.3   8.3   136.7
scan_clk  shift  core    SS      278.8     300.5  319.4   40.6  292.8
scan_clk  shift  core    FF      160.0     175.2  183.8   23.8  172.4
scan_clk  shift  mc      SS      229.8     238.8  240.3   10.5  236.0
scan_clk  shift  mc      FF      134.8     141.4  143.1   8.3   139.9
========  =====  ======  ======  ========  =====  ======  ====  ========

The clk_core mean moves by +8.5 ps at SS and +3.1 ps at FF, and the clk_mc
mean by +5.9 and +2.8 ps, all within the tolerance of 10 ps, so a chip
balanced to release 1.3 can keep its trees. The means of scan_clk in shift
mode move by +1.5 to +7.7 ps. The core domain has 8,225 sinks and the mc
domain 472, against 7,096 and 404, and 408 leaf gates sit below the
regional gates. Both domains meet the limits of 350 ps of insertion and
80 ps of skew at SS in both modes, and the clock report passes in both
modes at every corner.

The 984 clk_core and 310 clk_mc registers on port paths lie within 8.3 ps
of their domain's mean at SS and 11.2 ps at FF, against the limit of
30 ps, so the port budgets of section 7 stand as they are. Sign-off's
slack check passes with those budgets. The worst clock-pin slew is 49.8
ps at SS, 41.7 ps at TT and 41.1 ps at FF, against 60 ps at TT.

16.3 Power
----------

The standard cells of releases 1.3 and 4.0, measured in one run of the
power script on their routed layouts at SS with the macros left out, are
given in the following table, in mW (run 042).

===========================  ===========  ===========  ======
Figure                       Release 1.3  Release 4.0  Change
===========================  ===========  ===========  ======
Workload                     9.37         9.78         +4.3%
Registers, workload          4.30         4.41         +2.5%
Clock tree, workload         2.94         3.08         +5.1%
Logic, workload              2.14         2.28         +7.0%
Leakage                      0.098        0.116        +18.7%
Idle                         0.249        0.265        +6.3%
Idle ratio                   2.66%        2.71%        \-
===========================  ===========  ===========  ======

The return region gains 1,128 registers, nearly all of them records
behind leaf gates, and its workload power rises by 20.4%, while the window
and intake regions take slightly less than in release 1.3. Sign-off's
power of the whole block on the workload at SS is 64.98 mW against
64.7 mW for release 1.3, with 55.70 mW in the macros and block leakage of
1.28 mW against 1.26 mW. At 0.63 V that is about 103 mA, or 6.9 mA per
bump on average.

The bumps and feed points are those of section 6.1. The static drop at SS,
with every feed point held at the ideal supply, is given in the following
table with the remainder of the 2.5% limit (15.75 mV) for the chip (run
042).

=====  ==========  ==========  ==============================  ================
Rail   Block drop  Of 0.63 V   Worst point                     Left for chip
=====  ==========  ==========  ==============================  ================
VDD    9.35 mV     1.48%       FIFO RAM 2, (110.2, 21.3) um    6.40 mV (1.02%)
VSS    9.64 mV     1.53%       FIFO RAM 1, (89.9, 20.9) um     6.11 mV (0.97%)
=====  ==========  ==========  ==============================  ================

Held to one figure for both rails, the chip's share from its supply to the
bumps is 6.1 mV, against 3.4 mV in section 6.2. Each macro's power enters
the drop twice, as in release 1.2.

16.4 Spare cells and scan chains
--------------------------------

Release 4.0 takes its spare clusters at placement with the mix of release
2.0 (section 13.5), and the spare mix check finds that mix in 34 of 34
clusters. The clusters of the routed layout are given by region in the
following table (run 042).

==========  ========  =====
Region      Clusters  Cells
==========  ========  =====
intake      4         56
size_table  3         42
window      17        238
return      7         98
axi         3         42
total       34        476
==========  ========  =====

The 34 spare flops stand outside the scan chains. The chains keep their
count and domains and are stitched as in section 10.2, but they are longer
by the added registers. The chains traced from the netlist of run 042 are
given in the following table.

=====  ========  =====  ==================
Chain  Domain    Flops  scan_out polarity
=====  ========  =====  ==================
0      clk_core  1,173  inverted
1      clk_core  1,174  true
2      clk_core  1,173  inverted
3      clk_core  1,174  true
4      clk_core  1,173  inverted
5      clk_core  1,174  true
6      clk_core  1,174  true
7      clk_mc    468    true
=====  ========  =====  ==================

The 8,683 functional flops are all in chains. The scan shift check shifted
576 bits through each of the eight chains in the simulator without a miss.
The longest chain takes 1,174 shift cycles, 11.74 us at 100 MHz, against
1,013 in release 1.3. The order and polarity of the flops follow the new
placement, so the pattern generator must take them from the netlist of
the 4.0 views. The views of release 4.0 are built from the layout of run
042 and read back 12 of 12, within 2.9 ps of sign-off's setup and 1.5 ps
of its hold (run 043).

16.5 What differs from release 1.3
----------------------------------

The items of release 4.0 that differ from release 1.3 are given in the
following table. Figures of the layout are those of run 042.

=====================================  ========================  ========================
Item                                   Release 1.3               Release 4.0
=====================================  ========================  ========================
FIFO RAMs                              4 x fakeregfile_64x64     4 x fakeregfile_128x64
FIFO RAM size                          8.36 x 28.00 um           8.36 x 33.60 um
Read-data FIFO                         64 beats                  128 beats
Credits, in-flight records             64 beats, 32 records      128 beats, 64 records
Bursts outstanding on AXI              up to 32                  up to 64
Synthesized cells                      29,540                    31,705
Registers                              7,486                     8,683
Leaf clock gates, registers            312, 3,076                408, 4,196
Placed cells, spares included          38,651                    44,051
Clock sinks, core and mc               7,096 and 404             8,225 and 472
Mean insertion, func, clk_core SS/FF   288.4 / 169.9 ps          296.9 / 173.0 ps
Mean insertion, func, clk_mc SS/FF     230.1 / 136.7 ps          236.0 / 139.5 ps
Skew of clk_core, SS                   35.6 ps                   40.6 ps
Standard cells, workload               9.37 mW                   9.78 mW
Standard-cell leakage                  0.098 mW                  0.116 mW (+18.7%)
Block power at SS, sign-off            64.7 mW                   64.98 mW
Static IR drop, worst rail             1.95%                     1.53%
Setup slack, SS func                   +56.1 ps                  +51.3 ps
Hold slack, all modes and corners      +7.7 ps                   +21.7 ps
Hold repair on global routes           20 ps                     30 ps
Utilization, floorplan / plan basis    52.6% / 53.57%            57.1% / 58.19%
FIFO row                               on the core's edge        2.16 um above it
Sparse strips at macros' inner ends    12 um                     3 um
Global-route reserve on M6 and M7      25%                       15%
Spare clusters                         32                        34
Scan chains 0 to 6, chain 7            1,012 to 1,013, 400       1,173 to 1,174, 468
=====================================  ========================  ========================

The FIFO RAMs keep their slots between the ret and axi R pins, each
stepped east by 0 to 40 nm so that an M5 track lies just outside its pin
edge, and the row stands over a corridor that holds no cells. The first
two M5 tracks beside each FIFO RAM's pin edge hold no signal wire
(Ananke-RBS design plan, section 15.4). The queue
RAM and the size RAMs keep the places of release 1.3.

The ports, every pin with its layer, shape and position, the pin order,
the die (190.08 x 97.20 um), the core, and the M8 and M9 straps with their
V8 vias are those of release 1.3, so the bump sites and feed points of
section 6 stay. Sign-off's frozen check compares the final DEF with that
of release 1.3 for ports, pins, pin order, outline and the M8, M9 and V8
layers, and reports no change in any of the 7 items (run 042). The clocks
and their constraints, port budgets, packets, ordering rules, reset rules
in cycles, scan pins and test procedure of sections 4 to 10 are those of
release 1.3, and so are the latencies of the interface outside the loop.

17 Release 4.1
==============

Release 4.1 is release 4.0 with the reads outstanding on AXI bounded at 64
after any sequence of resets (Ananke-RBS design plan, section 16). It
takes the place of release 4.0 in the same chip. Its pins, timing model,
clocks, die and bumps are those of release 4.0, and its hand-off views are
its own, made from its layout, a functional ECO on the routed layout of
release 4.0. Section 16 describes release 4.0, and this section gives what
differs. Figures of the layout come from run 046.

17.1 Memory controller
----------------------

The controller sees the AXI port of section 16.1, with at most 64 reads
outstanding after any resets, so a controller that accepts 64 outstanding
reads never sees more. In normal operation the credits bind first, and the
throughput and latencies of section 16.1 stand. After a clk_core reset
inside a flush, while the controller still holds reads of the flush, the
block holds new ARs back until old bursts complete, so new ARs reach the
controller only as old reads return. Nothing else at the ports changes.

17.2 What differs from release 4.0
----------------------------------

The items of release 4.1 that differ from release 4.0 are given in the
following table.

=======================================  ======================  ==============================
Item                                     Release 4.0             Release 4.1
=======================================  ======================  ==============================
Reads outstanding on AXI, any resets     up to 128               at most 64
Discard count after a second clk_core    wraps at 128 reads      at most 64
reset inside a flush
New ARs after a clk_core reset, while    presented as the        held until old bursts
the controller holds old reads           window issues           complete
Layout                                   routed from synthesis   ECO on the routed layout of
                                                                 release 4.0
Spare cells in use, axi clusters 1, 2    none                    10 (4 NOR2, 4 NAND2, 2 INV)
Nets rerouted against release 4.0        \-                      21
=======================================  ======================  ==============================

No cell of release 4.0 is added, removed, moved or resized. Sign-off's
frozen check against the final DEF of release 4.0 finds no change in the
ports, pins, pin order, outline, clock tree, placement or the M8, M9 and
V8 layers, so the clock trees, bump sites and feed points of section 16
stay. No cell fed by ``axi_arready`` changes, and setup from that input is
+61.1 ps after the route, against the floor of +50 ps.

17.3 Bound of each release
--------------------------

Every release that has the corner is replaced by a release with the bound
(section 18.3), and the corner stays only on chips that still carry a
replaced release. The bound, the counts and the corner of every release
are given in the following table.

=======  ================  ============  ==========  =========  ===========
Release  Reads on AXI,     Reads on AXI  Counts      Corner     Replaced by
         normal operation  after resets
=======  ================  ============  ==========  =========  ===========
1.0      32                up to 64      six bits    64 reads   1.2.1
1.1      32                up to 64      six bits    64 reads   1.2.1
1.2      32                up to 64      six bits    64 reads   1.2.1
2.0      32                up to 64      six bits    64 reads   2.1
1.3      32                up to 64      six bits    64 reads   1.3.1
3.0      32                up to 64      six bits    64 reads   3.1
4.0      64                up to 128     seven bits  128 reads  4.1
1.2.1    32                at most 32    six bits    none       \-
2.1      32                at most 32    six bits    none       \-
1.3.1    32                at most 32    six bits    none       \-
3.1      32                at most 32    six bits    none       \-
4.1      64                at most 64    seven bits  none       \-
=======  ================  ============  ==========  =========  ===========

The corner needs a clk_core reset while reads are outstanding and the
controller holds them, the window issuing a full set of credits again after
the release, and a second clk_core reset before the first flush has
returned. A controller that holds reads long after a reset, for refresh,
throttling or an ECC retry, can reach it. The flush then drops too few
beats, and a beat of a flushed burst can reach the router as a new tile's
data, or a beat of a new tile is lost.

A chip that still carries release 1.0 to 1.3, 2.0, 3.0 or 4.0 must avoid
the corner in its reset controller, until it takes the release that
replaces its own, in one of these ways:

- assert ``rst_mc_n`` together with ``rst_core_n``, which resets the
  controller's port and clears the discard count (Ananke-RBS interface
  specification, section 11.5)
- after a clk_core reset, wait until the controller has returned every
  read that it accepted before releasing ``rst_core_n`` or asserting it
  again.

18 Releases 1.2.1, 2.1, 1.3.1 and 3.1
=====================================

Releases 1.2.1, 2.1, 1.3.1 and 3.1 are releases 1.2, 2.0, 1.3 and 3.0 with
the reads outstanding on AXI bounded at 32 after any sequence of resets,
the bound of release 4.1 at the depth of their loop (Ananke-RBS design
plan, section 17). Each takes the place of its start in the same chip. Its
pins, timing model, clocks, die and bumps are those of its start, and its
layout is a functional ECO on the routed layout of the start. Sections 1
to 15 describe the starts, and this section gives what differs. Figures of
the ECO come from run 048.

18.1 Memory controller
----------------------

The controller sees the AXI port of section 4.1, with at most 32 reads
outstanding after any resets, so a controller that accepts 32 outstanding
reads never sees more. In normal operation the credits bind first, and
the throughput and first-tile latency of each start stand. After a
clk_core reset inside a flush, while the controller still holds reads of
the flush, the block holds new ARs back until old bursts complete, so new
ARs reach the controller only as old reads return. Nothing else at the
ports changes.

18.2 What differs from the start
--------------------------------

The items that differ from the start are the same in the four releases.
They are given in the following table.

=======================================  ======================  ==============================
Item                                     Releases 1.2, 2.0,      Releases 1.2.1, 2.1, 1.3.1
                                         1.3 and 3.0             and 3.1
=======================================  ======================  ==============================
Reads outstanding on AXI, any resets     up to 64                at most 32
Discard count after a second clk_core    wraps at 64 reads       at most 32
reset inside a flush
New ARs after a clk_core reset, while    presented as the        held until old bursts
the controller holds old reads           window issues           complete
Layout                                   as released             ECO on the routed layout of
                                                                 the start, spare cells only
=======================================  ======================  ==============================

The ECO builds the bound from spare cells of the axi region's clusters 1
and 2 and joins it to the start's net of ``ar_wake``, or of its
complement, at the AR load logic. The net, the spare cells and the route
of each release are given in the following table (run 048).

=======  ===========================  ===========================  ========  ===============
Release  Start's net into the load    Spare cells taken            Nets      Setup from
         logic                                                     rerouted  axi_arready
=======  ===========================  ===========================  ========  ===============
1.2.1    ar_wake                      10 (3 NOR2, 4 NAND2, 3 INV)  20        +131.4 ps
2.1      complement of ar_wake, AND4  9 (4 NOR2, 3 NAND2, 2 INV)   19        +50.5 ps
1.3.1    ar_wake                      10 (3 NOR2, 4 NAND2, 3 INV)  20        +59.6 ps
3.1      ar_wake                      10 (3 NOR2, 4 NAND2, 3 INV)  20        +58.3 ps
=======  ===========================  ===========================  ========  ===============

Setup is given at SS after the route, against the floor of +50 ps. No cell
of the start is added, removed, moved or resized, and only spare cells
gain connections, so each release is a metal change of its start and keeps
its base layers. The clock trees, ports, pins, pin order, outline and the
M8, M9 and V8 layers are those of the start, so its bump sites and feed
points stay. Sign-off's frozen check of each release compares its
final DEF with that of the start for the ports, pins, pin order, outline,
clock tree, placement and the M8, M9 and V8 layers and finds no change,
and ``make masks_bound`` finds their GDS changed in metal and via layers
alone (run 049).

18.3 Replaced releases
----------------------

Each release with the bound replaces its start, and release 1.2.1 also
replaces releases 1.0 and 1.1. Release 1.2 is a metal-only change of
release 1.1 and release 1.2.1 a metal change of release 1.2, so a chip of
release 1.1 takes release 1.2.1 by its metal masks. A chip of release 1.0
takes the base layers of release 1.1 as well, because the ECO of release
1.1 added and removed cells. The release that replaces each one is given
in the following table.

========  ===========  ================================================
Release   Replaced by  Masks that a chip of the release takes
========  ===========  ================================================
1.0       1.2.1        base layers of 1.1, metal layers of 1.2.1
1.1       1.2.1        metal layers of 1.2.1
1.2       1.2.1        metal layers of 1.2.1
2.0       2.1          metal layers of 2.1
1.3       1.3.1        metal layers of 1.3.1
3.0       3.1          metal layers of 3.1
4.0       4.1          metal layers of 4.1
========  ===========  ================================================

A chip that takes a release with the bound keeps its pins, clocks and
bumps, and times the block with that release's own views, which read back
within the band of sign-off (run 049). Their arcs differ from the start's
only on the paths through the bound. The reset sequences of section 17.3
are then no longer needed.

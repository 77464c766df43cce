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

2 Pins and neighbours
=====================

The router is the south-west neighbour and the memory controller the
south-east one. Both present their ports on the block's south edge, so the
four wide channels are placed there, from west to east, in the order given
in the following table.

=====  ===========  =====  ===========  ===================================
Order  Group        Pins   Neighbour    Clock
=====  ===========  =====  ===========  ===================================
1      req          66     router       clk_core
2      ret          295    router       clk_core
3      axi R        261    controller   clk_mc
4      axi AR       47     controller   clk_mc
=====  ===========  =====  ===========  ===================================

The 24 control pins are placed on the north edge. The three clock pins
(clk_core, scan_clk, clk_mc) are adjacent near its middle, with the resets,
scan chain pins, ``scan_mode``, ``scan_en`` and ``irq_error`` on either
side. Each group's bit order along the edge is given by the block's LEF.

3 Memory controller
===================

3.1 AXI use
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
RREADY                             high whenever clk_mc is out of reset
reset                              the port is reset by rst_mc_n with the
                                   block, and returns no beat for an AR
                                   accepted before its reset
=================================  =========================================

For the full return rate of 28.8 GB/s, the controller must accept ARs and
return beats as fast as the Ananke-RBS interface specification, section
10.2, requires. A slower controller lowers the rate but never the
correctness of the data.

3.2 Bank mapping
----------------

The picker assumes the controller's address mapping, in which the row is
``addr[31:15]`` and the bank is ``addr[14:11] XOR addr[18:15]``. The XOR
spreads tiles that start on a page boundary over all 16 banks. A controller
with another mapping still returns correct data, but the row-hit rate of
the picker falls.

4 Resets
========

4.1 Sequencing
--------------

``rst_core_n`` and ``rst_mc_n`` are asynchronous and active low, and each
is synchronized inside the block in both clock domains. The rules for the
chip's reset controller are given in the following table.

=========================  ================================================
Rule                       Value
=========================  ================================================
minimum length             8 clk_core cycles (8.9 ns) for each reset
clocks                     both clocks running during every reset
power-up                   both resets together, released in any order
controller port            reset by rst_mc_n, at the same time
=========================  ================================================

The size RAMs are undefined at power-up and keep their contents over
every reset. After power-up, software writes the slot registers (CONFIG)
and the size of every tile it will fetch (SIZE) before the first FETCH.

4.2 clk_core reset alone
------------------------

The router sees ``req_ready`` and ``ret_valid`` low during the reset. Every
fetch accepted before it is lost, with no beat returned, and the slot
registers and ``irq_error`` are cleared. Software must write the slot
registers again, and must write again any size group whose SIZE packet was
accepted shortly before the reset, because it may or may not have been
applied. The controller sees an AR that was already presented stay valid
until it is accepted. ``axi_rready`` stays high, and the beats of every
read accepted before the reset are taken and discarded. No new AR is
presented until the reset ends.

4.3 clk_mc reset alone
----------------------

The controller's port is reset at the same time, so its outstanding reads
are lost. The router keeps sending requests, which are accepted until the
queues and window fill. It receives every beat of every burst that was
issued before the reset, in issue order, with ``ret_error`` set and zero
data, and then normal beats for the bursts issued after the release. A
tile can therefore arrive with some error beats and some good beats, and
the router must treat the whole tile as failed and fetch it again.

5 Scan
======

The design has full scan, with eight chains. Chains 0 to 6 hold the
clk_core flops and chain 7 the clk_mc flops, with lengths balanced within
each domain at scan insertion. The scan pins and their use are given in
the following table.

============  =====  =====================================================
Pin           Width  Use
============  =====  =====================================================
scan_mode     1      1 in test, selects scan_clk at both roots and holds
                     the synchronized resets inactive
scan_en       1      1 during shift, forces every clock gate open
scan_clk      1      test clock, 100 MHz in shift
scan_in       8      chain inputs, bit n for chain n
scan_out      8      chain outputs, bit n for chain n
============  =====  =====================================================

scan_clk is muxed in at both clock roots, so the two domains shift on one
clock. The ASAP7 scan flop has only an inverted output (QN), and each
flop's QN drives the next flop's scan input, so the data are inverted at
every stage of a chain. A chain with an odd number of flops returns its
input inverted at ``scan_out``, and the pattern generator takes the
polarity of each flop from the scan-inserted netlist. The chains are
stitched during layout, and ``scan_out`` is tied to 0 in the RTL. Timing
is signed off in functional mode and in shift mode.

6 Power
=======

The block's supply is fed from the chip's bumps at feed points on the M9
straps at a 40 um pitch. The static IR drop limit of 2.5% per rail at the
slow corner applies to the block's own grid, from those feed points down.
The drop from the bumps to the feed points belongs to the chip's grid and
adds to it, so the chip level must keep its own share.

The power figures for the macros, which the IR drop and power analyses use,
are given in the following table.

==================  =====  ==========  ==========
Macro               Count  Each        Total
==================  =====  ==========  ==========
fakeram_256x64      4      3 mW        12 mW
fakeregfile_128x64  1      2 mW        2 mW
fakeregfile_64x64   4      2 mW        8 mW
total               9                  22 mW
==================  =====  ==========  ==========

The standard-cell power at full load comes from the sign-off power check
on the workload run. Idle standard-cell power, with clocks running and no
requests, is at most 15% of that figure.

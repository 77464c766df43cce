==================================
Ananke-RBS interface specification
==================================

1 Design
========

Ananke-RBS (module ``ananke_rbs``) is the read scheduler of one DRAM channel
in a multi-stream video encoder. Eight encoder streams send tile fetches,
tile-size updates and configuration writes as 64-bit packets on one
valid/ready request channel. The block looks up the stored size of each
tile, merges fetches of one tile from different streams, reorders the
64-byte bursts of the pending tiles so that they hit open DRAM rows, reads
them over an AXI4 read port on the memory controller's clock, and returns
every 256-bit beat once, with a mask of the streams that receive it.

The main figures are given in the following table.

=======================  ===================================================
Item                     Value
=======================  ===================================================
Core clock               clk_core, 900 MHz or 1.0 GHz by grade
Memory clock             clk_mc, 10/9 of the clk_core frequency,
                         asynchronous to clk_core
Test clock               scan_clk, 100 MHz
Request channel          one 64-bit packet per clk_core cycle, SIZE
                         packets at most one every two cycles
Return channel           one 256-bit beat per clk_core cycle
Scheduling rate          one 64-byte burst every two clk_core cycles
Window                   WINDOW_DEPTH tile entries, 48 as built
Streams                  8, each with a request queue of 16 FETCH packets
=======================  ===================================================

The block is made in two speed grades with the same function and ports.
Releases 1.0 to 1.3 and 3.0 form grade 1.x, and release 2.0 is the faster
grade of release 1.2. Releases 1.2.1, 1.3.1, 2.1 and 3.1 are releases 1.2,
1.3, 2.0 and 3.0 with the reads outstanding on AXI bounded at 32 after any
sequence of resets (sections 8 and 11.3). The clocks of each grade are
given in the following table.
Every rule of this document is stated in cycles of the clock that it
counts, and section 10.3 gives the figures in ns for each grade.

=====  ===================  ==================  ===================  =================
Grade  Releases             clk_core            clk_mc               scan_clk
=====  ===================  ==================  ===================  =================
1.x    1.0 to 1.3, 3.0,     900 MHz (1.111 ns)  1.0 GHz (1.000 ns)   100 MHz (10.0 ns)
       1.2.1, 1.3.1, 3.1
2.0    2.0, 2.1             1.0 GHz (1.000 ns)  1.11 GHz (0.900 ns)  100 MHz (10.0 ns)
=====  ===================  ==================  ===================  =================

Release 1.2.1 replaces releases 1.0 to 1.2, and releases 1.3.1, 2.1 and
3.1 replace releases 1.3, 2.0 and 3.0. Each keeps the ports, clocks and
loop of the release it replaces, and the figures given below for that
release hold for it, except where sections 8 and 11.3 give its own.

Release 4.0 is a derivative for a chip whose memory controller answers a
read in up to about 100 ns. It is release 1.3, which has the function of
release 1.2 at the clocks of grade 1.x, with the credit loop doubled, and
its figures that depend on the depth of the loop are given beside those of
each grade in sections 8, 10 and 11.

Release 4.1 is release 4.0 with the reads outstanding on AXI bounded at 64
after any sequence of resets (sections 8 and 11.3). Its ports, clocks and
loop are those of release 4.0, and the figures given below for release 4.0
hold for it, except where sections 8 and 11.3 give its own.

In this document an edge is a rising edge of the named clock. A packet is
accepted at the edge where ``req_valid`` and ``req_ready`` are both high,
and that edge is called t0. Cycle counts are clk_core cycles unless stated
otherwise.

2 Ports
=======

2.1 Port list
-------------

The ports are listed in the following table, in the order of the module
header. Every output is driven from a register or is a constant, and no
combinational path runs from an input port to an output port.

==============  =====  =====  ==========  ==================================================
Name            Dir    Width  Clock       Description
==============  =====  =====  ==========  ==================================================
clk_core        in     1                  core clock (section 1)
clk_mc          in     1                  memory controller clock (section 1)
scan_clk        in     1                  test clock, replaces both clocks in scan_mode
rst_core_n      in     1      async       clk_core domain reset, active low
rst_mc_n        in     1      async       clk_mc domain reset, active low
scan_mode       in     1      static      test mode, 0 in functional operation
scan_en         in     1      scan_clk    scan shift enable, 0 in functional operation
scan_in         in     8      scan_clk    scan chain inputs
scan_out        out    8      scan_clk    scan chain outputs, 0 in the RTL
irq_error       out    1      clk_core    sticky error flag (section 6.3)
req_valid       in     1      clk_core    request packet valid
req_ready       out    1      clk_core    request packet ready, from a register
req_data        in     64     clk_core    request packet (section 4)
ret_valid       out    1      clk_core    return beat valid
ret_ready       in     1      clk_core    return beat ready
ret_data        out    256    clk_core    return beat data
ret_streams     out    8      clk_core    streams that receive the beat, bit n for stream n
ret_slot        out    10     clk_core    frame slot of the tile
ret_tile        out    8      clk_core    tile number {y, x}
ret_beat        out    9      clk_core    beat index in the tile, {burst[7:0], beat[0]}
ret_last        out    1      clk_core    last beat of the tile
ret_error       out    1      clk_core    beat is in error, ret_data is 0
axi_rvalid      in     1      clk_mc      AXI read data valid
axi_rready      out    1      clk_mc      AXI read data ready
axi_rdata       in     256    clk_mc      AXI read data
axi_rresp       in     2      clk_mc      AXI read response
axi_rlast       in     1      clk_mc      AXI last beat of a burst
axi_arvalid     out    1      clk_mc      AXI read address valid
axi_arready     in     1      clk_mc      AXI read address ready
axi_araddr      out    32     clk_mc      burst byte address, 64-byte aligned
axi_arlen       out    8      clk_mc      constant 8'd1 (two beats)
axi_arsize      out    3      clk_mc      constant 3'd5 (32 bytes per beat)
axi_arburst     out    2      clk_mc      constant 2'b01 (INCR)
==============  =====  =====  ==========  ==================================================

The module has one parameter, ``WINDOW_DEPTH`` (default 48, legal values 16
to 48), which sets the number of window entries. It changes no port and no
rule in this document, only how many tiles can wait for scheduling and merge.

2.2 Pin placement
-----------------

The four wide channels are placed on the long south edge, because the
request router and the memory controller both abut the block there. The
groups are placed from west to east in the order given by the following
table. Control, clock, reset and scan pins are placed on the north edge,
with the three clock pins adjacent near its middle.

=====  ===========  =====  =============================================
Order  Group        Pins   Ports
=====  ===========  =====  =============================================
1      req          66     req_valid, req_ready, req_data
2      ret          295    ret_valid, ret_ready, ret_data, ret_streams,
                           ret_slot, ret_tile, ret_beat, ret_last,
                           ret_error
3      axi R        261    axi_rvalid, axi_rready, axi_rdata, axi_rresp,
                           axi_rlast
4      axi AR       47     axi_arvalid, axi_arready, axi_araddr,
                           axi_arlen, axi_arsize, axi_arburst
=====  ===========  =====  =============================================

The south edge carries 669 pins and the north edge 24.

The pin order was fixed at RTL freeze (commit e755a00) and is given, west
to east, in the following table, with each bus in ascending bit order on a
0.192 um pitch. The x positions are pin centres in um from the die's west
edge (die 190.08 um wide), read from the final layout of run 008.

=============  =====  ===============
Ports          Bits   x (um)
=============  =====  ===============
req_valid      1      2.748
req_ready      1      2.940
req_data       0-63   3.132-15.132
ret_valid      1      15.324
ret_ready      1      15.516
ret_data       0-255  15.708-64.188
ret_streams    0-7    64.380-65.724
ret_slot       0-9    65.916-67.596
ret_tile       0-7    67.788-69.132
ret_beat       0-8    69.324-70.860
ret_last       1      71.052
ret_error      1      71.244
axi_rvalid     1      128.844
axi_rready     1      129.036
axi_rdata      0-255  129.228-177.804
axi_rresp      0-1    177.996-178.188
axi_rlast      1      178.380
axi_arvalid    1      178.572
axi_arready    1      178.764
axi_araddr     0-31   178.956-184.860
axi_arlen      0-7    185.052-186.396
axi_arsize     0-2    186.540-186.924
axi_arburst    0-1    187.116-187.308
=============  =====  ===============

On the north edge the order from west to east is scan_in[0:7],
scan_out[0:7], rst_core_n, rst_mc_n, then clk_core, scan_clk and clk_mc
adjacent at x = 110.6 to 111.6 um, then scan_mode, scan_en and irq_error.

3 Request channel
=================

A packet is transferred at every clk_core edge where ``req_valid`` and
``req_ready`` are both high. The sender must hold ``req_valid`` and
``req_data`` stable until the transfer and must not wait for ``req_ready``
before it asserts ``req_valid``.

``req_ready`` is a register that follows ``req_valid`` with a delay, because
the intake clock gate is opened by ``req_valid`` itself. It can be high
after edge k only if ``req_valid`` was high at edge k-1 and the two-entry
input buffer has room. From idle, the first packet is therefore accepted at
the third edge at which ``req_valid`` is high, and a single-cycle gap in
``req_valid`` costs one extra cycle. With ``req_valid`` held high and no
stall, one packet is accepted per cycle.

Packets are decoded strictly in arrival order, for all streams together.
The input stalls, and ``req_ready`` falls for every stream, in these cases:

- the FETCH at the head of the input names a stream whose queue is full,
  until that queue has room
- SIZE packets arrive faster than they are applied, which is at most one
  every two cycles, because each is a read-modify-write of a single-port
  size RAM
- a SIZE is at the head of the input while a tile looked up before it
  waits for a free window entry, until the window takes that tile.

A stall holds every packet behind the stalled one, of every stream and
kind. From an empty input, four SIZE packets are accepted in consecutive
cycles and further ones one every two cycles. For example, 12 SIZE packets
sent back to back and a reserved packet after them are accepted in 22
cycles, and the reserved packet sets ``irq_error`` at its t0 + 2. A queue
holds 16 FETCH packets, and the queues drain as the window takes tiles, by
a merge or into a free entry (section 9.1).

4 Packet formats
================

Every packet is one 64-bit word. Its kind is given by ``req_data[63:62]``,
as shown in the following table. Bits not named in a format are ignored.

===========  ========  ===================================================
req[63:62]   Kind      Effect
===========  ========  ===================================================
2'b00        FETCH     fetch up to 16 tiles of one (stream, reference)
2'b01        SIZE      write the size codes of four adjacent tiles
2'b10        CONFIG    write the slot register of one (stream, reference),
                       clear irq_error unless the keep bit is set
2'b11        reserved  dropped, sets irq_error
===========  ========  ===================================================

4.1 FETCH
---------

The FETCH fields are given in the following table.

=========  ========  ============================================
Bits       Field     Meaning
=========  ========  ============================================
[63:62]    kind      2'b00
[61:59]    stream    requesting stream, 0 to 7
[58:57]    ref       reference frame, 0 to 3
[55:52]    y         tile row of the footprint origin
[51:48]    x         tile column of the footprint origin
[15:0]     bitmap    4 x 4 footprint, bit i selects one tile
=========  ========  ============================================

Bit i of the bitmap selects the tile in row r = i[3:2] and column
c = i[1:0] of the footprint, that is tile (x + c, y + r). A bit whose tile
lies outside the 16 x 16 band (x + c > 15 or y + r > 15) is clipped and
yields no tile. The selected tiles are expanded in ascending i, which is
row order. A bitmap of 0, or one that clips to nothing, is accepted and
yields no tile and no beat. For example, x = 14, y = 3 and bitmap 16'h0033
select tiles (14, 3), (15, 3), (14, 4) and (15, 4), while bitmap 16'h0004
at the same origin selects nothing.

4.2 SIZE
--------

A SIZE packet writes the 8-bit size codes of an aligned group of four tiles
in one row. Its fields are given in the following table.

=========  ========  ===============================================
Bits       Field     Meaning
=========  ========  ===============================================
[63:62]    kind      2'b01
[61:59]    stream    stream, 0 to 7
[58:57]    ref       reference frame, 0 to 3
[55:52]    y         tile row
[51:50]    xg        x[3:2] of the four tiles
[31:0]     codes     code of tile x = {xg, k} in bits [8k+7:8k], k = 0..3
=========  ========  ===============================================

4.3 CONFIG
----------

A CONFIG packet writes the slot register of one (stream, reference) pair.
With its keep bit at 0 it also clears ``irq_error``, unless an error beat
sets the flag at the same edge. With the keep bit at 1 it leaves the flag
as it is (section 6.3). Its fields are given in the following table.

=========  ========  ===============================================
Bits       Field     Meaning
=========  ========  ===============================================
[63:62]    kind      2'b10
[61:59]    stream    stream, 0 to 7
[58:57]    ref       reference frame, 0 to 3
[10]       keep      1 leaves ``irq_error`` unchanged, 0 clears it
[9:0]      slot      frame slot of (stream, ref)
=========  ========  ===============================================

The keep bit acts from release 1.2 on, and earlier releases ignore it.
Drivers write 0 to the bits that a format does not name, so their CONFIG
packets clear the flag in every release.

4.4 Reserved kind
-----------------

A packet of kind 2'b11 is accepted like any other, changes no state except
``irq_error``, which it sets, and yields no beat.

5 Tiles, sizes and addresses
============================

A tile is numbered tile = {y[3:0], x[3:0]}. A tile of size code s occupies
s + 1 bursts of 64 bytes, so its range in 64-byte units is [start, end) with
start = {slot, tile, 8'b0} and end = start + s + 1. Because s + 1 is at most
256, the range of one tile never reaches the next tile, and two fetches
overlap exactly when they name the same {slot, tile}. A tile is read as
s + 1 AXI bursts of two beats each, so it returns 2 * (s + 1) beats.

The byte address of burst b of a tile is given in the following table.

===============  ===========  ======================================
axi_araddr bits  Content      Note
===============  ===========  ======================================
[31:22]          slot[9:0]    from the slot register at decode
[21:14]          tile[7:0]    {y[3:0], x[3:0]}
[13:6]           b[7:0]       burst index, 0 to s
[5:0]            6'b0         64-byte aligned
===============  ===========  ======================================

The picker assumes the memory controller's mapping, in which the row is
``addr[31:15]`` and the bank is ``addr[14:11] ^ addr[18:15]``. For example,
burst 0 of tile (x = 3, y = 2) in slot 5 has address 32'h0148_C000, row
17'h0291 and bank 8 ^ 1 = 9. The mapping affects only the order of bursts
and the row-hit rate, never which beats are returned.

6 Configuration state
=====================

6.1 Slot table
--------------

The slot table holds one register per (stream, reference) pair, indexed by
{stream, ref}. It is written only by CONFIG and cannot be read back. The
register is described in the following table.

============  ======  =====  ==========  ==============================
Register      Index   Bits   Reset       Written by
============  ======  =====  ==========  ==============================
slot          0..31   10     0           CONFIG, at decode
============  ======  =====  ==========  ==============================

A FETCH takes the slot of its (stream, ref) when it is decoded, and the
slot then travels with the FETCH and its tiles. A clk_core reset sets every
slot register to 0. A clk_mc reset leaves the table unchanged.

6.2 Size table
--------------

The size table holds one 8-bit code for each of 8 streams x 4 references x
256 tiles, in four 256 x 64 RAMs. Reference r is held in RAM r at word
{stream, y, x[3]}, and x[2:0] selects the byte. A SIZE packet therefore
writes half of one RAM word and is applied by read-modify-write, so the
other four codes of the word are kept. The table is summarised in the
following table.

============  ==============  =====  =====================  =============
Content       Index           Bits   Reset                  Written by
============  ==============  =====  =====================  =============
size code     stream, ref,    8      undefined at power-up  SIZE
              tile                   and kept over resets
============  ==============  =====  =====================  =============

Software must write the size of every tile before it fetches the tile. A
FETCH of a tile whose code was never written reads between 1 and 256
bursts inside the range of that tile and has no other effect.

6.3 irq_error
-------------

``irq_error`` is a sticky error flag, held in a register on clk_core. The
events that set and clear it are given in the following table, each with
the clk_core edge at which the flag changes.

=====================================  ======  ===================================
Event                                  Effect  Edge
=====================================  ======  ===================================
return beat with ``ret_error`` = 1     set     the edge of the transfer
packet of the reserved kind            set     its decode edge
CONFIG packet with keep = 0            clear   its decode edge
CONFIG packet with keep = 1            held    its decode edge
clk_core reset                         clear   every edge while core_rst is 1
=====================================  ======  ===================================

A beat sets the flag at every edge where ``ret_valid``, ``ret_ready`` and
``ret_error`` are all high, whatever the cause of the error (section 7).
Packets are decoded in packet order, at edge t0 + 1 when the input is not
stalled, and later behind a full stream queue, a run of SIZE packets or a
SIZE that waits for a window entry (section 3). When a set and a clear by
CONFIG fall on the same edge, the flag is set, so that no error is lost. A
CONFIG with keep = 1 writes its slot register and does not act on the flag,
so an error beat at its decode edge sets the flag as at any other edge, and
a flag that is already set stays set until a CONFIG with keep = 0 or a
clk_core reset. A clk_core reset takes precedence over every set, so an
error beat taken at the edge that ends C1 leaves the flag at 0 (section
11.2). A clk_mc reset sets the flag through the error beats of its cut
(section 11.4), and leaves it unchanged when the cut has no beat to send.

Error beats set the flag from release 1.1 on, and the keep bit of CONFIG
acts from release 1.2 on. Before release 1.2 every CONFIG cleared the flag.
In release 1.0 only a reserved packet set it, AXI errors were reported on
``ret_error`` alone, and a clk_core reset that found the intake region
asleep cleared the flag one cycle later than the other outputs.

7 Return channel
================

A beat is transferred at every clk_core edge where ``ret_valid`` and
``ret_ready`` are both high. While ``ret_valid`` is high and ``ret_ready``
is low, every ``ret_`` output holds its value. ``ret_ready`` may be held
low for any time, and the block then stops issuing bursts once its credits
are used (section 10.2). A beat is sent once, with the mask of every stream
that receives it, and the receiver delivers it to each of them.

The return sideband is described in the following table.

============  =====  ======================================================
Signal        Bits   Value
============  =====  ======================================================
ret_data      256    AXI read data of the beat, or 0 when ret_error is 1
ret_streams   8      stream mask of the window entry when its burst issued
ret_slot      10     slot of the entry
ret_tile      8      tile of the entry, {y, x}
ret_beat      9      {burst[7:0], beat[0]}, 0 to 2 * (s + 1) - 1
ret_last      1      1 on beat 2 * (s + 1) - 1 of the tile only
ret_error     1      1 when the beat is in error (below)
============  =====  ======================================================

Since a tile merges into an entry only before the entry issues its first
burst (section 9.1), every beat of one entry carries the same
``ret_streams``. A merged entry covers the larger of the merged sizes, so a
stream whose own code is smaller receives the beats of the larger range.

``ret_error`` is 1 on a beat in each of these cases:

- its ``axi_rresp`` was not 2'b00 (OKAY), and EXOKAY counts as an error
- its ``axi_rlast`` did not match its position, which is 1 on the second
  beat of each burst and 0 on the first
- it was cut by a clk_mc reset (section 11.4).

The error applies to that beat alone, and the other beats of the burst and
the tile are returned normally. Every beat that transfers with
``ret_error`` = 1 also sets ``irq_error`` (section 6.3). The block pairs R
beats with bursts by count, two beats per burst in AR order, and does not
use ``axi_rlast`` for that pairing.

8 AXI read port
===============

The block uses the AXI4 read address and read data channels only, on
clk_mc. There is no ID signal, and the controller must return the bursts in
the order of their AR transfers, without interleaving. The other AXI read
signals (cache, protection, lock, QoS, region, user) are not present and are
tied by the integration.

Each AR transfer is one burst of two 32-byte beats (``axi_arlen`` = 1,
``axi_arsize`` = 5, INCR) at a 64-byte aligned address, so no burst crosses
a 4 KB boundary. One AR is held in the output register, and
``axi_arvalid`` stays high with ``axi_araddr`` stable until
``axi_arready``. At most 32 bursts (64 beats) are outstanding, or 64 bursts
(128 beats) in releases 4.0 and 4.1, counted from issue in the window until
the return unit takes the second beat from the read-data FIFO. In releases
4.0 and 4.1 up to 64 reads can therefore be outstanding on AXI in normal
operation, and the controller must accept 64 outstanding reads.

These credits restart at a clk_core reset while the bursts of its flush are
still with the controller (section 11.3), so in releases 1.0 to 1.3, 2.0,
3.0 and 4.0 they do not bound the reads on AXI after such a reset. In
releases 1.2.1, 1.3.1, 2.1, 3.1 and 4.1 the AXI side bounds them as well.
It presents a new AR only while the bursts that the controller has
accepted and whose second beat has not arrived, counted with the AR being
presented, number at most the burst credits (32, or 64 in release 4.1).
The reads outstanding on AXI in each release are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Reads outstanding on AXI
     - Releases 1.0 to 1.3, 2.0, 3.0
     - Releases 1.2.1, 1.3.1, 2.1, 3.1
     - Release 4.0
     - Release 4.1
   * - Normal operation
     - at most 32, by the credits
     - at most 32, by the credits
     - at most 64, by the credits
     - at most 64, by the credits
   * - After clk_core resets in a flush
     - up to 64
     - at most 32
     - up to 128
     - at most 64

In normal operation the credits bind first, because a burst leaves the AXI
side's count when its second beat arrives, before its record pops and its
credit returns. The bound therefore changes neither the throughput nor the
latency. After a clk_core reset it holds new ARs back until old bursts
return (section 11.3), and the controller never holds more reads than the
burst credits.

``axi_rready`` is high in every cycle in which clk_mc is out of reset,
because the credits guarantee room in the read-data FIFO of 64 beats (128
in releases 4.0 and 4.1). The controller must not return more beats than
the ARs it accepted ask for.

9 Ordering and collisions
=========================

9.1 Merge rule
--------------

Each tile of a FETCH is compared with every valid window entry, and with
the entry being written or merged in the same cycle, including the stream
mask as that merge leaves it. It merges into the oldest entry with the
same {slot, tile} that meets all of these conditions:

- the entry has issued no burst
- the entry is not held in the picker's select register
- the entry's stream mask does not contain the requesting stream.

The conditions are checked again at the insert stage, one cycle after the
compare, against the entry's valid bit and the select register of that
cycle. A merge sets the stream's bit in the mask and raises the entry's end
to the larger of the two, which is the larger size code. A tile that merges
needs no free entry and merges while the window is full, unless it waits
behind a tile that needs one. A tile that does not merge takes a free
entry, and with no free entry the pipeline stalls. An entry freed by the
issue of its last burst can take a new tile from the next cycle on, not in
the cycle of that issue. As a result, every accepted tile fetch of a stream
returns one copy of the tile to that stream, with the stream's bit set on
each of its 2 * (s + 1) beats.

9.2 Collision outcomes
----------------------

Where two requests can meet on one address or resource, the outcome is
given in the following table. "Free" means that either order or either
outcome is correct, and a testbench must accept all of them.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - One tile fetched by two streams
     - Merged into one entry when the conditions of section 9.1 hold at the
       compare, and the tile is then read once with both stream bits. If
       the first entry has already issued or is selected, the second fetch
       takes its own entry and the tile is read twice, each copy with its
       own mask. Which of the two happens is free. Each stream receives one
       copy either way.
   * - One tile fetched twice by one stream
     - Two entries, and the tile is returned twice to that stream, once per
       fetch. A tile never merges into an entry whose mask already holds
       its stream, even when that entry took the stream's bit by a merge in
       the cycle before. For example, with stream 0 fetching tile T and
       stream 1 fetching T twice, all before the first burst issues, stream
       1 receives every beat of T twice and stream 0 once. A third stream's
       fetch may merge into either entry.
   * - Merge against a picker selection
     - A tile does not merge into the entry held in the select register,
       nor into an entry that was selected or freed between its compare
       and its insert. It merges into another eligible entry of the same
       {slot, tile} or takes a new entry. Whatever the phase of a fetch
       against the issue of a one-burst tile T, a second stream that
       fetches T receives every beat of T exactly once. A bit merged up to the edge at which the entry is
       selected is carried on every beat of the entry, because a burst takes
       the mask at issue.
   * - SIZE against FETCH on one RAM word
     - Every FETCH accepted after a SIZE uses the new codes. A FETCH
       accepted before the SIZE may see the old or the new code, depending
       on whether its tile was looked up before the write. Lookups are held
       while any SIZE is pending, so SIZE packets cost FETCH bandwidth.
       SIZE packets also stall the request input as section 3 gives.
   * - Two SIZE packets to one RAM word
     - Applied one after the other in packet order. The second
       read-modify-write reads the word after the first has written it, so
       both groups of codes are kept.
   * - CONFIG against FETCH
     - The slot is read at decode. A FETCH accepted before the CONFIG uses
       the old slot for all its tiles, including those already queued, and
       a FETCH accepted after it uses the new slot.
   * - Queue RAM read and write
     - An entry is never read in the cycle in which it is written. The
       rule is not visible at the ports, and the latency of section 10.1
       includes it.
   * - Read-data FIFO read and write
     - Only beats whose write pointer has crossed into clk_core are read,
       so a beat leaves no earlier than two clk_core edges after its write.
   * - Different tile fetches
     - The order of bursts and beats between different window entries is
       free. Bursts of different entries can interleave at the ports, at
       burst granularity.
   * - Within one tile fetch
     - Bursts are issued in ascending burst index, and beats are returned
       in AR order. The two beats of a burst are consecutive in the return
       order, and ``ret_beat`` of one entry counts up from 0 without a gap.

Outside the resets of section 11, the return order follows the AR order.
Each AR transfer yields two consecutive beats on the return channel, with ``ret_slot``, ``ret_tile``
and ``ret_beat`` matching the AR address. A testbench can check every beat
against the AR that caused it.

9.3 Picker
----------

The picker selects among the entries with bursts left, in this order of
priority:

1. the oldest entry that has been passed over 16 times
2. the oldest entry whose next burst hits the open row of its bank
3. the oldest entry.

It selects only while its select register is empty and there is credit for
one burst and room in the AR crossing FIFO. The selected entry issues its
next burst in the following cycle, so one burst is issued every two cycles.
The entry whose burst has just issued can be selected again at the next
selection, so a single large tile also issues a burst every two cycles
(section 10.1). An entry is passed over when it could have been selected
and a younger entry was. The pass count stops at 16 and is kept until the
entry is freed, so an entry passed over 16 times keeps rule 1 for its
remaining bursts. Which entries are in the window when the picker selects
depends on the timing of the pipeline, so a checker of general traffic must
accept any order between entries. The order above can be checked exactly
once the window holds a known set of entries, for example while
``axi_arready`` holds the AR channel full. The row-hit rate is reported by
the workload run.

10 Performance
==============

10.1 Latency
------------

Without contention, the first tile of a FETCH is in the window within 10
cycles of acceptance, and each later tile of the same FETCH follows one
cycle after the one before. A FETCH of 16 tiles therefore has its last tile
in the window within 25 cycles. The bound also holds for a FETCH that
finds the block idle.

At the AXI port, the first AR of such a FETCH has ``axi_arvalid`` high no
later than 13 clk_core cycles plus 5 clk_mc cycles after t0. This allows
one cycle each for select, issue and the AR FIFO write, three clk_mc edges
for the pointer synchronizer including a missed sample, and two for the axi
clock gate to open from idle. Further ARs follow at the issue rate of one
every two clk_core cycles, with a jitter of one clk_mc cycle from the
synchronizer.

10.2 Throughput
---------------

The block sustains one 64-byte burst every two clk_core cycles and one
256-bit beat per clk_core cycle under these conditions:

- the window is kept supplied with tiles
- ``ret_ready`` is high
- the controller accepts an AR every two clk_core cycles on average and
  returns the first beat of a burst within the latency that section 10.3
  gives for the grade or release, measured from the AR transfer

The credit loop allows 64 beats in flight, which covers 64 clk_core cycles
per round trip. Release 4.0 doubles the loop, which then allows 128 beats
and covers 128 cycles. The depth of the loop is given in the following
table.

=========================  ======================  =======================
Item                       Grades 1.x and 2.0      Release 4.0
=========================  ======================  =======================
Read-data FIFO             64 beats                128 beats
Credits                    64 beats, 32 bursts     128 beats, 64 bursts
In-flight records          32                      64
Bursts outstanding on AXI  up to 32                up to 64
Round trip covered         64 clk_core cycles      128 clk_core cycles
=========================  ======================  =======================

The block's own part of the loop (crossings, registers and synchronizers in
both directions) takes at most 10 clk_core cycles plus 7 clk_mc cycles in
every release, and the rest of the round trip is left for the controller.
With a longer controller latency L, the return rate falls to about N Tc /
(L + 10 Tc + 7 Tm) beats per cycle, where N is the credit in beats (64, or
128 in release 4.0) and Tc and Tm are the periods of clk_core and clk_mc.
The full rate needs clk_mc to be faster than clk_core, because the
controller returns at most one beat per clk_mc cycle. At the ratio of both
grades the AXI side carries 0.9 beats per clk_mc cycle, which leaves 10%
headroom.

When ``ret_ready`` is low, the return stops, the read-data FIFO fills and
issue stops when the credits are used. A credit returns when the return
unit takes the second beat of its burst from the read-data FIFO, and the
unit holds up to three beats (the output register and two more). With
``ret_ready`` held low from idle, 33 bursts therefore issue before issue
stops, or 65 in releases 4.0 and 4.1. The rate then equals the fraction
of cycles with ``ret_ready`` high, once the loop has refilled.

10.3 Figures by grade
---------------------

The figures that depend on a clock period are given for each grade in the
following table, and beside them those of release 4.0, which runs at the
clocks of grade 1.x with the loop of section 10.2. Each is fixed in cycles
by the section named, and the times follow from the periods of section 1.

===============================  =======================  =======  ========  ========  =======
Figure                           Cycles                   Grade    Grade     Release   Section
                                                          1.x      2.0       4.0
===============================  =======================  =======  ========  ========  =======
First tile in the window         10 clk_core              11.1 ns  10.0 ns   11.1 ns   10.1
Last tile of a 16-tile FETCH     25 clk_core              27.8 ns  25.0 ns   27.8 ns   10.1
First AR, axi_arvalid high       13 clk_core + 5 clk_mc   19.4 ns  17.5 ns   19.4 ns   10.1
Return rate at full load         1 beat per clk_core      28.8     32.0      28.8      10.2
                                                          GB/s     GB/s      GB/s
Credit loop round trip           64 clk_core,             71.1 ns  64.0 ns   142.2 ns  10.2
                                 128 in 4.0
Block's part of the loop, worst  10 clk_core + 7 clk_mc   18.1 ns  16.3 ns   18.1 ns   10.2
Controller latency, full rate    54 clk_core - 7 clk_mc,  53.0 ns  47.7 ns   124.1 ns  10.2
                                 118 clk_core - 7 clk_mc
                                 in 4.0
Return rate at L = 100 ns        formula of 10.2          0.60,    0.55,     1.00,     10.2
                                                          17.3     17.6      28.8
                                                          GB/s     GB/s      GB/s
Return rate at L = 180 ns        formula of 10.2          0.36,    0.33,     0.72,     10.2
                                                          10.3     10.4      20.7
                                                          GB/s     GB/s      GB/s
Minimum reset pulse              8 clk_core               8.9 ns   8.0 ns    8.9 ns    11.1
===============================  =======================  =======  ========  ========  =======

11 Resets
=========

11.1 Synchronization
--------------------

Both resets are asynchronous active-low inputs. Each is synchronized by two
flops on the ungated clock of its own domain and also of the other domain,
and the four synchronized resets drive synchronous resets. They are listed
in the following table.

============  ===========  =========  ==================================
Name          Pin          Domain     Use
============  ===========  =========  ==================================
core_rst      rst_core_n   clk_core   resets the clk_core logic
core_mc_rst   rst_mc_n     clk_core   takes the cut of section 11.4
mc_rst        rst_mc_n     clk_mc     resets the clk_mc logic
mc_core_rst   rst_core_n   clk_mc     starts the flush of section 11.3
============  ===========  =========  ==================================

Each synchronized reset turns on two or three edges of its clock after its
pin falls and turns off two or three edges after it rises. In the
description below, C1 is the first clk_core cycle in which core_rst is 1,
and M1 the first clk_mc cycle in which mc_rst is 1. While any of these
resets is active in a domain, and until the flush it starts has completed,
every clock gate of that domain is held open. Each domain sees both
resets, so a reset of either domain holds the gates of both. In scan_mode
the synchronized resets are held inactive.

Every Gray pointer synchronizer has two flops, as many as the reset
synchronizers. A forwarded reset is therefore seen in a domain no later
than the pointer values that the reset clears on the other side, so a
domain never acts on a pointer cleared by a reset that it has not yet
seen.

A reset pulse must last at least 8 clk_core cycles, with both clocks
running, whether one reset or both are asserted. Section 10.3 gives the
length in ns for each grade. The Ananke-RBS design plan derives this length
at the clocks of grade 1.x. At those of grade 2.0 the longest case, a
clk_core reset alone, needs 6.8 ns, so 8 clk_core cycles leave 1.2 ns.
Release 4.0 keeps the length of 8 clk_core cycles. No step of the
derivation depends on the depth of the loop, because the wider pointers are
still cleared at one edge and read through two flops, and the release waits
for neither the discard nor the cut, which grow with the loop. In release
4.0 the longest case, a clk_core reset alone, therefore needs 7.56 ns, as at
the clocks of grade 1.x, so 8 clk_core cycles (8.89 ns) leave 1.3 ns. At
power-up, both resets must be asserted together for at least that long.

11.2 Ports during reset
-----------------------

No port accepts a transfer while the logic behind it is in reset. The
outputs in reset and in the first cycle after it are given in the
following table.

=============  ==================  =======================================
Port           During reset        First cycle after release
=============  ==================  =======================================
req_ready      0 from C1 + 1       0, and can rise at the end of it if
                                   req_valid was high at its first edge
ret_valid      0 from C1 + 1       0
irq_error      0 from C1 + 1       0
axi_arvalid    0 from M1 + 1       0
axi_rready     0 from M1 + 1       0, then 1 from the next cycle on
=============  ==================  =======================================

Registers take their reset values at the edge that ends C1 (or M1). A
handshake that completes at that edge is the last one before the reset.
A packet accepted at that edge is discarded with every packet accepted
before it, and a beat taken at that edge is a normal beat. A sender that
holds ``req_valid`` high across the release has its first packet accepted
at the end of the second cycle after core_rst falls.

11.3 clk_core reset alone
-------------------------

A clk_core reset clears the queues, the window, the slot table, the credits,
the in-flight records, ``irq_error`` and the return output. It does not
change the size RAMs. Both crossing FIFOs are emptied. The clk_core side
holds the AR write pointer and the read-data read pointer at 0 while
core_rst is active, and the clk_mc side holds the AR read pointer and the
read-data write pointer at 0 while mc_core_rst is active.

The clk_mc side flushes the reads that are still with the controller. In
the first clk_mc cycle of mc_core_rst it loads a discard count D with the
number of bursts that the controller has accepted and whose second beat has
not yet arrived, plus one if ``axi_arvalid`` is high in that cycle. An AR
that is presented then stays valid until ``axi_arready``, as AXI requires,
and is not counted again. When no earlier flush is still running, every
burst that D counts held a credit when the reset came, so D is at most 32
bursts, or 64 in releases 4.0 and 4.1. A reset that falls in the flush of
an earlier one also counts the bursts of that flush that are still with the
controller. While mc_core_rst is active, nothing is read from the AR FIFO
and every R beat is dropped. D counts down on the second beat of each burst
from its first cycle on, and after mc_core_rst ends, R beats are dropped
while D is above 0. ``axi_rready`` stays high throughout. The flush length
is fixed by D when it starts and does not depend on ``axi_arready``.

After the release the clk_core side starts again with its full credits,
while the bursts of the flush may still be with the controller. In releases
1.2.1, 1.3.1, 2.1 and 3.1 D is at most 32 in every case, and in release 4.1
at most 64, because it counts only bursts at the controller and a presented
AR, which the bound of section 8 holds to the burst credits. A
controller that still holds old reads after a clk_core reset sees new ARs
only as those reads complete. The new ARs wait in the 8-entry AR crossing
FIFO until old bursts return, and the window issues no burst while that
FIFO is full.

Releases 1.0 to 1.3, 2.0, 3.0 and 4.0, which the releases with the bound
replace, can exceed the bound of section 8 after a clk_core reset. If the
controller still holds the reads of the flush when the window issues a
full set of credits again, up to twice the credits are outstanding on AXI,
64 reads against 32, or 128 against 64 in release 4.0. A second clk_core
reset inside the flush then loads D with all of them. The outstanding and
discard counts have six bits in releases 1.0 to 1.3, 2.0 and 3.0 and wrap
at 64, and seven bits in release 4.0 and wrap at 128. D then drops too few
beats, so a beat of a flushed burst can leave on the return channel as a
new tile's data, or a beat of a new tile is dropped. The case needs a
controller that holds reads long after the reset. In simulation, with
every read held 400 clk_mc cycles, the RTL of release 4.0 reaches it at
128 reads, and that of releases 1.2 and 2.0 exceeds 32 reads at the
controller and then returns beats of a flushed burst. Refresh, throttling
or an ECC retry can hold reads that long. The Ananke-RBS integration notes
give the reset sequences that avoid the case in these releases.

A SIZE packet accepted before a clk_core reset is applied wholly or not at
all, and the other four codes of its RAM word keep their values. A SIZE
that no stall of section 3 holds is applied if ``rst_core_n`` falls after
edge t0 + 1, and can be lost if it falls earlier. A SIZE held by such a
stall can wait many cycles and may be lost. Software must treat the group
of a SIZE that may be lost as unknown and write it again.

For example, if ``axi_arready`` is held low on a presented AR while
``rst_core_n`` is asserted, and the controller accepts that AR and returns
its two beats after the reset, both beats are dropped and no beat leaves
on the return channel.

11.4 clk_mc reset alone
-----------------------

A clk_mc reset is also applied to the controller's port, so the reads that
the controller holds are lost. The clk_mc side resets the AR output
register, the outstanding count, D and its FIFO pointers. The clk_core side
holds the AR write pointer, the AR read-pointer synchronizer, the
read-data read pointer and the read-data write-pointer synchronizer at 0
while core_mc_rst is active, so both crossing FIFOs are emptied.

The cut is taken in clk_core, in the first cycle in which core_mc_rst is 1.
A beat already in the return output register (``ret_valid`` = 1) leaves
unchanged. Every later beat of every burst that the window has issued,
including bursts whose AR was still in the AR FIFO or the output register,
leaves in issue order with ``ret_error`` = 1 and ``ret_data`` = 0, and with
its normal ``ret_streams``, ``ret_slot``, ``ret_tile``, ``ret_beat`` and
``ret_last``. Beats that were already in the read-data FIFO are replaced
by such error beats as well. The cut therefore covers up to 32 in-flight
records and 64 error beats, or 64 records and 128 beats in release 4.0.
The credits return as these beats leave, and each of them sets
``irq_error`` at its transfer (section 6.3). Every error beat of the cut
leaves before the first beat of any burst issued after the release.

The window issues nothing while core_mc_rst is active. Entries that have
not issued a burst stay and issue after the release, and so do the
remaining bursts of a partly issued entry. A tile can therefore return
with error beats for its bursts issued before the cut and good beats for
the rest. The request channel keeps working during a clk_mc reset, until
the window and queues fill.

11.5 Both resets
----------------

When both resets are asserted together, all state is cleared except the
size RAMs, and no beat leaves after the edge that ends C1. If rst_mc_n falls first, error
beats of section 11.4 can leave until C1. The order of the two releases is
free. If clk_core leaves reset first, packets are accepted and fill the
window, and issue starts when core_mc_rst ends. A clk_mc reset clears D,
so no beat is discarded after it.

The effect of each reset on the state is summarised in the following
table.

=======================  ===================  ======================  ===========
State                    clk_core alone       clk_mc alone            Both
=======================  ===================  ======================  ===========
queues, window           cleared              kept, issue paused      cleared
slot table               cleared              kept                    cleared
irq_error                cleared              set by the cut's beats  cleared
size RAMs                kept                 kept                    kept
in-flight records        cleared, no beats    leave as error beats    cleared
picker's open rows       cleared              kept                    cleared
crossing FIFOs           emptied              emptied                 emptied
AR output register       kept until accepted  cleared                 cleared
discard count D          loaded, counts down  cleared                 cleared
axi_rready               stays 1              0 during mc_rst         0
=======================  ===================  ======================  ===========

11.6 Resets during a crossing
-----------------------------

A reset of either domain, asserted in any clk_core or clk_mc cycle of an
AR or beat crossing, never presents an AR that the window did not issue
and never returns a beat that no fetch asked for. A reset of either domain
while the block is idle, with non-zero FIFO pointers left by earlier
traffic, presents no AR and returns no beat. Fetches accepted after the
release return complete and good.

12 Clocks and test mode
=======================

clk_core and clk_mc are asynchronous, and every signal between them passes
through a crossing FIFO with Gray pointers or a two-flop synchronizer. In
functional operation ``scan_mode`` and ``scan_en`` are 0. With
``scan_mode`` at 1, ``scan_clk`` drives both clock roots and the
synchronized resets are held inactive. ``scan_en`` at 1 forces every clock
gate open for shift, and at a capture edge, with ``scan_en`` at 0, each
gate follows its enable. The functional ports have no defined behaviour in
scan mode. Scan use is described in the Ananke-RBS integration notes.

13 Model-checked rules
======================

The message flow with merges and both resets, and the window pipeline
cycle by cycle, are checked in two Murphi models at the smallest size at
which requests collide. Each rule that the models showed to be needed is
stated in the sections above. The rules are listed in the following table,
each with the port-level sequence that reproduces its counterexample in
the testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 60

   * - No
     - Rule
     - Port-level sequence and check
   * - M1
     - A forwarded reset is seen no later than the pointers it clears
       (section 11.1).
     - Assert ``rst_core_n``, and separately ``rst_mc_n``, in each clk_core
       and clk_mc cycle of an AR crossing for a one-burst tile. No AR
       appears beyond those issued and no beat leaves without a fetch.
   * - M2
     - A reset of one domain holds the gates of both domains open until
       its flush completes (section 11.1).
     - Let one fetch return in full and the block go idle, then pulse
       ``rst_mc_n``. ``axi_arvalid`` and ``ret_valid`` stay 0. Repeat with
       ``rst_core_n``.
   * - M3
     - An AR presented but not accepted at a clk_core reset is added to
       the discard count (section 11.3).
     - Hold ``axi_arready`` low after ``axi_arvalid`` rises on a one-burst
       tile, assert ``rst_core_n``, then accept the AR and return both
       beats. No beat leaves after the release.
   * - M4
     - The compare includes a merge written in the same cycle with its new
       mask (section 9.1).
     - FETCH of tile T by stream 0, then two by stream 1, reaching the
       window in consecutive cycles with ``axi_arready`` low. Stream 1
       receives every beat of T twice and stream 0 once.
   * - M5
     - The insert stage checks the entry's valid bit and the select
       register again (section 9.1).
     - FETCH of a one-burst tile T by stream 0, then T by stream 1, with
       the second acceptance swept over about 12 cycles. Stream 1
       receives every beat of T exactly once at every phase.
   * - M6
     - An AR is loaded only while the bursts at the controller and a
       presented AR number less than the credits, so neither they nor D
       exceed the credits (sections 8 and 11.3). From releases 4.1,
       1.2.1, 1.3.1, 2.1 and 3.1.
     - Fill the loop with a controller that holds every read 400 clk_mc
       cycles, pulse ``rst_core_n``, let the window issue again, and pulse
       ``rst_core_n`` again inside the flush. The reads at the controller,
       plus one while ``axi_arvalid`` is high, never exceed the credits
       (32, or 64 in release 4.1), no beat of a flushed burst leaves, and
       every tile requested after the last reset returns its own data.

Two points were decided while the models were written. The discard count
counts down on the second beat of each dropped burst while mc_core_rst is
still active (section 11.3), which a clk_core reset with two bursts at the
controller checks, with the controller returning beats during the reset
and new fetches returning complete and good after it. A window entry freed
by the issue of its last burst takes no insert in that cycle (section
9.1), and the error beats of a clk_mc reset cut leave before any later
beat (section 11.4).

The models do not fix the depth of the credit loop. The message-flow model
has 2 bursts of credit, 2 in-flight records and a read-data FIFO of 4
beats, so the FIFO holds two beats per credit, and no rule depends on the
numbers themselves. Its controller accepts every AR that is presented and
holds up to (resets + 1) x credits bursts, 6 with its two resets, so it
never refuses an AR within the model's resets. Only the AXI side therefore
bounds the reads on AXI, and the bound of M6 and D at most the credits are
checked in every state. The model with the load rule of releases 4.1,
1.2.1, 1.3.1, 2.1 and 3.1 passes, and the variant with the load rule of
the releases that they replace is refuted with three reads on AXI against
two credits, after one reset and two fetches. Every release keeps the
ratios, with 32 bursts of credit, 32 records and 64 beats, or 64 bursts, 64
records and 128 beats in releases 4.0 and 4.1, so rules M1 to M5 hold for
every release and M6 for releases 4.1, 1.2.1, 1.3.1, 2.1 and 3.1.

The models leave out the ordering of SIZE and CONFIG against FETCH, the
row and bank policy and the 16-pass rule, AXI response and rlast errors,
``ret_ready`` backpressure and the output register during the cut, the
size change of a merged entry, and scan mode. These are covered by the
testbench only.

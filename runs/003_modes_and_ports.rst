====================================
003 Shift mode, port buffers, scenes
====================================

The first routed layout was repaired in functional mode alone. Sign-off's
timing run failed two checks: 272 ports met logic with no buffer between, and
hold in shift mode missed by up to 59 ps from scan_in to the first flop of
each chain, whose hold the functional constraints leave out.

The clock stage now buffers the ports and times both modes at the slow and
the fast corner as four scenes. The scenes must exist before the constraints
are read, because the port budgets take their reference pin from the clock
arrivals: read the other way round, every functional port lost its reference
pin and hold missed by 245 ps at global routing.

The next timing run showed 27 pins over the slew limit (684 ps at SS) on the
scan enable tree, which case analysis holds in both modes, so that timing
repair shrank its first inverter unseen. scan_clk, also held by case analysis,
had no port buffer, and one scan_in path still missed hold by 1 to 6 ps after
extraction. Run 004 mends all three.

The following table gives sign-off's timing figures on both layouts.

=====================================  ===========  ===========
Figure                                 Run 1        Run 2
=====================================  ===========  ===========
Worst setup slack (ns)                 +0.076       +0.104
Worst hold slack, shift, SS (ns)       -0.0586      -0.0013
Worst hold slack, shift, FF (ns)       -0.0378      -0.0058
Ports without a buffer                 272          1 (scan_clk)
Pins over the slew limit, SS           0            27
=====================================  ===========  ===========

Report lines::

  fail port_buffers: 272 ports meet logic with no buffer or pad between: axi_arready, axi_rdata[0], ...
  fail hold/shift/SS: -0.058596 ns (at least 0), scan_in[0] to u_intake.slot_table[29]$_DFFE_PP_/SI
  fail slew/func/SS: 27 pins over; worst rebuffer233/A 0.6842 ns (at most 0.32)

======================================
004 Scan enable, scan_clk, hold margin
======================================

The scan enable tree is now repaired for slew and load with its case analysis
lifted, after setup repair in the clock stage and on global routes. scan_clk
gets a clock buffer at its port. The hold margin was raised from 10 to 20 ps:
hold on estimated wires is 12 to 14 ps more hopeful than after extraction, and
a margin of 15 ps left the worst scan_in path at +0.07 ps after extraction.

The margin costs hold buffers, mostly on the chains' shift paths: 958 in the
clock stage at 10 ps, 2,150 at 15 ps and 4,610 at 20 ps.

The following table compares the layouts after extraction.

===================================  ===========  ===========  ===========
Figure                               10 ps        15 ps        20 ps
===================================  ===========  ===========  ===========
Worst setup slack (ps)               +103.9       +114.3       +105.1
Worst hold slack, extracted (ps)     -4.1         +0.07        +7.7
Hold buffers in the clock stage      958          2,150        4,610
Cell area (um2)                      9,765        9,876        10,023
===================================  ===========  ===========  ===========

Sign-off's timing run on the 20 ps layout passed slack, electrical and clocks:
setup +0.108 ns, hold +0.0066 ns (shift, FF), clock slew 35 ps.

========================
005 Larger sink clusters
========================

With clusters of 40 sinks the window and return trees had five levels below
their gates, and insertion at SS with the late derate was 345.8 ps against
350 ps. Clusters of up to 64 sinks within 60 um take one level out.

Insertion fell by 11 ps, skew stayed within 28 ps, and the slew stayed under
the aim because each leaf still drives less than its limit. Hold after
extraction improved as well, and the clock stage needed 270 fewer hold
buffers.

The following table gives the clock report (extracted, SS, functional mode,
late arrivals with the 5% derate) and the final timing.

======================================  ===========  ===========
Figure                                  40 sinks     64 sinks
======================================  ===========  ===========
Insertion clk_core (ps)                 345.8        335.0
Insertion clk_mc (ps)                   274.9        269.1
Skew clk_core / clk_mc (ps)             28.9 / 21.4  28.0 / 11.9
Worst clock slew at TT (ps)             44.0         40.4
Worst setup slack (ps)                  +105.1       +110.6
Worst hold slack (ps)                   +7.7         +17.8
Cell area (um2)                         10,023       9,922
======================================  ===========  ===========

======================
008 The scan_mode tree
======================

The scan_mode tree is now repaired for slew and load together with the scan
enable tree, both with their case analysis lifted for the one repair. The
router's stage found eight slew violations there and resized three cells.
Sign-off's slack, electrical and clocks checks then passed on the rebuilt
layout.

The bump map was changed at the same time: the first map gave VDD 15 bumps and
VSS 10 on a staggered grid, and now each rail takes 15 bumps, alternating along
the same rows. On the layout of run 007 the VSS drop fell from 12.05% to 8.92%
and VDD stayed at 5.81%. Both are still far over 2.5%.

The following table compares the layouts.

=====================================  ===========  ===========
Figure                                 Run 007      Run 008
=====================================  ===========  ===========
Pins over the slew limit, SS           9            0
Worst setup slack (ns)                 +0.1208      +0.1204
Worst hold slack (ns)                  +0.0164      +0.0144
Insertion clk_core / clk_mc, SS (ps)   335.0/269.1  335.3/269.0
Skew clk_core / clk_mc, SS (ps)        28.0/11.9    28.0/12.1
IR drop VSS (%)                        12.05        8.92
=====================================  ===========  ===========

drc and ir were not run again on this layout: the grid is unchanged, so both
still fail as in run 007.

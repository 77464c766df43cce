===============================
Run 000: setting WINDOW_DEPTH
===============================

The first synthesis of the full design, with all nine macros and
WINDOW_DEPTH at its planned value of 32, gave far fewer cells than the
plan's estimate. Both builds of this run were made at commit e755a00 with
``make BUILD=build/d32 WINDOW_DEPTH=32 place`` and
``make BUILD=build/d48 place`` and stopped after placement repair
(6_place). Timing is at the SS corner in func mode with ideal clocks, 5%
derates and 30 ps of setup uncertainty.

Synthesis of the first run reported 24,938 cells, 6,022 of them
registers, and 7,593.6 um2, with both clocks met by its own layout
estimate. The tool's summary lines are kept with the tools (log excerpts
of run 000).

The plan expected about 42,000 cells after synthesis and about 50,000 once
placed. The window, planned at 22,000 cells, synthesized to about 12,400 at
a depth of 32, because its compare reduces to an equality test of slot and
tile (ranges of different tiles never overlap) and its age matrix is small.
The other units also came in below their estimates.

The window is the only unit whose size the specification lets move, within
16 to 48 entries. Each step of 16 entries adds about 8,000 cells, so the
largest accepted depth comes nearest to 50,000 placed cells. It was set to
48. The figures before and after are given in the following table.

========================  ==============  ==============
Figure                    Depth 32        Depth 48
========================  ==============  ==============
Synthesized cells         24,938          32,647
Registers                 6,022           7,486
Synthesized area (um2)    7,593.6         8,654.1
Placed standard cells     27,183          35,743
Taps                      2,574           2,814
Core (um)                 172.80 x 86.40  185.76 x 92.88
Utilization (plan basis)  54.9%           54.3%
Setup WNS at 6_place      0 (+94 ps)      0 (+25 ps)
========================  ==============  ==============

Placed standard cells exclude taps and macros and are counted before the
clock tree and hold repair, which will add to them. Even at 48 entries the
block stays about 14,000 cells under the plan's 50,000. This is recorded as
a difference from the plan, not as a miss, because the size follows from
the function and no logic is added to reach a count.

Not run here: the clock tree, routing and hold analysis.

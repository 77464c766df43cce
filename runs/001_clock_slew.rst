=========================================
001 Clock tree slew at the typical corner
=========================================

The first trees were built on the placed netlist (WINDOW_DEPTH 48, 32,647
cells) with a skew bound of 40 ps, clusters of 40 sinks and the tree's clock
wire estimate taken at M5. Insertion and skew met their budgets at SS on
estimated wires, but 26 pins of the tree were over the 60 ps that sign-off
allows for clock slew at the typical corner, all of them inputs of branch
buffers fed by long wires from the gates.

The tree now aims at 55 ps at the slow corner (``CLOCK_SLEW_AIM``), given to
the tree builder as a clock-path transition limit. After that only the inputs
of the first branch buffers under the intake and return gates were over, at
68 ps, on estimated wires. On extracted wires the worst pin at TT was 41 ps
(run 004).

The following table compares the two trees at the clock stage (SS, both
corners for hold, placement estimates).

=============================  ==========  ==========
Figure                         Before      After
=============================  ==========  ==========
Worst setup slack (ps)         +86.1       +69.7
Worst hold slack (ps)          +8.9        +6.1
Worst clock slew at TT (ps)    95.7        68.5
Pins over 60 ps at TT          26          2
Insertion at SS (ps)           340.9       341 (est.)
=============================  ==========  ==========

Report lines::

  Clock slew, func mode at TT: 8030 pins, worst 95.7 ps at clkbuf_leaf_4__08069_/A, limit 60.0 ps
  Clock slew, func mode at TT: 8160 pins, worst 68.5 ps at clkbuf_2_0_0__08066_/A, limit 60.0 ps

Not checked at this stage: shift mode and the extracted wires.

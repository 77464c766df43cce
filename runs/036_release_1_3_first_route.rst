===============================================================
036 The first global route after the clock trees of release 1.3
===============================================================

Run 034 recorded that the first global route after the clock trees of
release 1.3 overflowed on 8,906 gcell edges, against 4 in its placed trial
(run 033) and 2 in release 2.0 (run 030), and that repair then read its
parasitics. Before the shorter outline of release 3.0 was laid out, that
route was read again by layer, place and net class, since repair reads the
parasitics of that route and the shorter core leaves less room. The logs of
the routing stage of each level (``9_route.log``, commit 7396454) were read,
and the route was run again on each level's layout after the trees with::

  make RELEASE=1_3 route_classes                             # as built
  make RELEASE=1_3 route_classes ROUTE_WIDE_RULE_SCOPE=trunk  # wide rule on the trunk only

(``scripts/route_classes.tcl`` sets up as the routing stage does up to its
first global route, and ``scripts/route_report.tcl`` reports the route by
layer, net class and region). The same runs were made on the layouts after
the trees of the base and of release 2.0. They reproduce the routers' lines
of the stage logs exactly.

1 Cause
=======

The figure of 8,906 edges is not the overflow of a route that was kept.
The router prints it for its first pattern routes, before any rip-up and
reroute, against the capacity less the 25% layer adjustment. Every level
prints a figure of that size, and the route then ends within the router's
own rounds, as the following table from the stage logs shows (the router's
lines are in ``tools/logs/run036_first_route.txt``).

====================================  ==============  =========================
Route                                 First pass      End of the route
====================================  ==============  =========================
Base, after the trees                 9,381 edges     no overflow
Release 2.0, after the trees          8,386 edges     2 edges, one track each
Release 1.3, after the trees          8,906 edges     no overflow
Release 1.3, placed trial             8,423 edges     4 edges, one track each
====================================  ==============  =========================

So run 034 set the first-pass figure of one route against the final
figures of two others. Compared alike, the first global route after the
trees of release 1.3 ended without overflow, as did the base's, while that
of 2.0 ended 2 edges over and the placed trial of 1.3 4 edges over. With
the layer adjustment set to 0 the first-pass figure of 1.3 halves (4,661
edges) while the demand stays within 0.1%, which shows that the figure
follows the capacity that the adjustment reserves, not the design. The
route after repair, which detailed routing follows, ended without overflow
on every level.

2 Figures by class
==================

The route of each level after the trees is compared in the following
table. Lengths are in um along gcell centres. A gcell counts as full only
where the direction carries a wire.

====================================  ============  ============  ============  ============
Figure                                Base          2.0           1.3           1.3, trunk
====================================  ============  ============  ============  ============
First routes, tracks / edges          17572 / 9381  16616 / 8386  16897 / 8906  16472 / 8651
Final overflow, edges                 0             2 (M6)        0             1 (M6)
Tightest area, fill                   95%, axi      97%, axi      100%, axi     98%, axi
Demand, all layers                    641,154       621,503       607,886       599,585
Signal wire                           347,435       336,606       324,460       324,398
Wide-rule wire (nets)                 3,240 (56)    2,988 (62)    4,250 (121)   464 (16)
Leaf clock wire (nets)                8,423 (197)   8,545 (166)   12,021 (540)  15,794 (645)
Spare tie wire (nets)                 0             231 (36)      204 (32)      204 (32)
Horizontal gcells over 90% / 100%     1867 / 0      1492 / 2      1655 / 0      1567 / 1
Vertical gcells over 90% / 100%       1051 / 0      551 / 0       1111 / 0      1099 / 0
====================================  ============  ============  ============  ============

Release 1.3 has 59 more nets with the wide clock rule than 2.0, the nets
from the regional gates' buffers to the leaf gates, and about 1,470 um of
ruled wire on M2 to M5, where the wider spacing buys nothing. Taking the
rule off those nets (trunk scope) cut M6 and M7 demand by 3,057 and 2,252
and the first-pass figure by 3%, but the route then ended 1 edge over
instead of 0, and the full gcells hardly moved. In the gcells over 90%,
signal nets carry 97 to 99% of the wire on every level, wide-rule nets at
most 0.9%, leaf clock nets at most 2.1% and spares none. The fullest
gcells are the die margin below the south pins (x 77 to 92 um) on every
level, and the axi region east of the FIFO RAMs (x 132 to 137 um, y 24 to
32 um) in 1.3, filled by signal logic.

3 Outcome
=========

No setting of release 1.3 caused an overflow, so none is changed for
release 3.0 on this account, and the wide rule stays where it is. Run
records from here on give a route's final figure and name the first-pass
figure as such where they give it. The usage
comparison of the trial of release 3.0 (run 037) compares its route after
the trees with the route after repair of release 1.3.

Not done: detailed routing of the trunk-scope variant, which its global
figures did not justify.

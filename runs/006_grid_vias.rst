================================
006 Via stacks of the power grid
================================

The kit's deck, run on the routed layout (40 of its 200 windows), found two
rules broken, both at the crossings of the M6 straps with the M9 straps. The
grid joins M6 straight to M9, so each crossing holds a via stack whose M7 and
M8 landings take the full 1.6 um width of the M9 strap, and whose V6 cuts stand
closer than the deck allows. The deck allows 640 nm of horizontal width on M7
and 45 nm between V6 cuts. The routed signal wires and the clock rule break neither.

A trial build from the floorplan on (not part of the flow) added M7 straps of
0.544 um under the M9 straps, joined M6 to M7 with a cut pitch of 0.078 um and
M7 to M8 with the default arrays, and kept the M8 to M9 pitch of 0.114 um. Its
GDS passed the deck and the grid check, and the rest of the layout stayed as
before.

The following table compares the two layouts.

=================================  ===========  ===========
Figure                             M6 to M9     M6-M7-M8-M9
=================================  ===========  ===========
M7.W.2 markers                     45           0
V6.S.1-2-3 markers                 531          0
Grid check                         pass         pass
Worst setup slack (ps)             +110.6       +116.0
Worst hold slack (ps)              +17.8        +16.3
Router markers                     0            0
=================================  ===========  ===========

Report lines::

  fail rule/M7.W.2: 45 of 'Max. horizontal width of M7 : 640nm' at (126.16, 62.06) in ananke_rbs ...
  fail rule/V6.S.1-2-3: 531 of 'Min. spacing between V6 : 45nm' at (126.00, 62.17) in ananke_rbs ...

The change belongs to the power grid stage and is not in the flow yet, so the
whole sign-off run (007) was made on the grid as it is. With the bump map of
run 008, the trial grid dropped 5.39% on VDD and 12.94% on VSS, against 5.81%
and 8.92% for the grid as it is: the added straps mend the deck, not the drop.

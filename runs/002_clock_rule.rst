======================================
002 Routing rule of the clock branches
======================================

The clock nets above the leaves (root, trunk, gate outputs and branches) were
given a rule of double width and double spacing, routed on M6 and M7. The
kit's width tables allow only 0.032, 0.16, 0.288 um and wider on M6 and M7
(0.018 and 0.09 um on M2 and M3, 0.024 and 0.12 um on M4 and M5), so the
router kept the least width on all 3,439 um of these nets and wrote them as
taper. Double width cannot be drawn in this kit.

The rule now takes the next width of the table, 0.16 um, on M6 and M7. With
double spacing as well, one spacing marker on M6 between two branch nets of
the window tree stayed after 64 rounds and after a second call of the router.
With the layer's own spacing the route closed, and 11 um of the rule's wire
are written as taper near pins.

The following table compares the three rules after detailed routing.

================================  ==========  ===============  ================
Figure                            2x width    0.16 um, 2x sp.  0.16 um, 1x sp.
================================  ==========  ===============  ================
Rule wire written as taper (um)   3,439       13               11
Router markers left               0           1 (M6 spacing)   0
Gcell edges over derated cap.     26          17               17
================================  ==========  ===============  ================

The router reported that wide-rule wires keep the least width and are
written as taper, 11 um of them in the last build, and left one M6 spacing
marker with double spacing (its lines are kept with the tools' log
excerpts of run 002).

Sign-off's routing check holds rule nets to the LEF's spacing, not the rule's.

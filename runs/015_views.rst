======================================
015 Hand-off views and their read-back
======================================

The hand-off views of the layout of run 011 were built with ``make views``
into build/ananke_rbs/views and read back with ``make views_check``. Each
view went into the tool that uses it, one corner per session: the abstract
into the router, the two timing models into the timer, and the netlist
with its SPEF and the SDC of each mode into the timer at each corner. The
views are built, not committed.

Views
=====

The views are listed in the following table.

===========================  ================================================
File                         Content
===========================  ================================================
ananke_rbs.gds               copy of the flow's merged GDS
ananke_rbs.lef               190.08 x 97.20 um, 693 signal pins on M5, VDD
                             and VSS on the M9 straps, M1 to M8 covered
ananke_rbs.v                 final netlist, without 241,499 fill and tap cells
ananke_rbs_{SS,FF}.lib       timing model of func mode, one corner a session
ananke_rbs_{SS,TT,FF}.spef   the flow's extraction, one model for all corners
ananke_rbs_{func,shift}.sdc  each mode's constraints as the timer read them
===========================  ================================================

Of the signal pins 669 lie on the south edge (327 inputs, 342 outputs) and
24 on the north edge. The kit's extraction rules hold one model, so the
three SPEF files are one extraction; the rule fails if the rules ever hold
more.

Read-back
=========

The check ended as follows::

  PASS  abstract read into the router
  PASS  SS model read into the timer
  PASS  FF model read into the timer
  PASS  clock to output FF 169.9 to 347.7 ps, SS 304.9 to 607.1 ps
  PASS  setup and hold met in every mode and corner
  FAIL  worst setup 100.40 ps, sign-off 130.58 ps, -30.18 within 22.22
  PASS  worst hold 6.40 ps, sign-off 7.28 ps, -0.88 within 22.22
  6 passed, 1 failed

Each model has 342 inputs and 351 outputs, with 322 setup, 310 hold and 664
clock-to-output arcs. The 39 pins without an arc are the scan controls,
the constant AR outputs and the unread request bits. The netlist, timed
with its SPEF and SDC, gave the slacks of the following table, in ps.

=====  ======  =======  =====
Mode   Corner  Setup    Hold
=====  ======  =======  =====
func   SS       100.40  44.62
func   TT       257.69  28.02
func   FF       324.13  16.55
shift  SS      4903.52  20.61
shift  TT      5238.97  12.07
shift  FF      5417.89   6.40
=====  ======  =======  =====

The worst setup slack reads 30.2 ps below sign-off's, outside the band of
2% of the period (22.2 ps) that the check allows, so the read-back of run
011 fails on that one item. The views are pessimistic on setup. The flow's
extraction, which the SPEF view carries, gives more wire capacitance than
sign-off's own extraction from the same rules: on the layout of run 010
72.6 pF against 66.1 pF, when the same gap was 20.2 ps and passed. It was
not measured again on run 011. Hold agrees within 1 ps.

Each item of the check was seen to fail once on a doctored copy of the
views of run 010: a pin removed and M3 uncovered in the abstract, an FF
model copied from SS, a func SDC without propagated clocks, a SPEF cut
after 20,000 nets, a doubled setup uncertainty, and extraction rules with
two models.

Not run
=======

The GDS was not read back. No chip top was routed or timed with the
abstract and the models. Shift mode has no model.

=========================================
043 Release 4.0 views and release run
=========================================

Once run 042 had recorded release 4.0 in ``runs/signoff.csv``, its hand-off
views were read back and its sign-off was run with the release bars, in the
project folder at commit 26f08c5 with a clean working tree, made with::

  make RELEASE=4_0 views views_check
  signoff run signoff/ananke_rbs_4_0.toml -j 8 --release --out build/release_4_0/signoff/release

1 Views
=======

The netlist, SPEF, LEF and the Liberty models of func and shift mode at SS
and FF were written from the routed layout, each model in a session of its
own, from constraints without the ports' driving cells. The read-back
passed 12 of 12 items, as the following excerpt gives::

  PASS  abstract read into the router
  PASS  func clock to output FF 179.1 to 370.6 ps, SS 321.6 to 685.8 ps
  PASS  shift clock to output FF 183.4 to 374.8 ps, SS 329.7 to 694.2 ps
  PASS  setup and hold met in every mode and corner
  PASS  worst setup 48.45 ps, sign-off 51.30 ps, -2.85 within 22.22
  PASS  worst hold 23.12 ps, sign-off 21.68 ps, +1.44 within 22.22

2 Release run
=============

``signoff run --release`` on ``ananke_rbs_4_0`` gave SIGNOFF PASS with 30
checks and nothing open (antenna, rebuilt, levels and faults not
applicable), the record among them with 24 of 24 figures within their
bands::

  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS ananke_rbs_4_0: 30 passed; not applicable: antenna, rebuilt, levels, faults

3 Open
======

- The release runs of the other six configurations, on their layouts as
  built by run 039, passed again at commit eb2d289 in the project folder
  (SIGNOFF PASS with 29/30/30/30/30/30 checks for 1.0, 1.1, 1.2, 2.0, 1.3 and
  3.0, nothing open). Releases 2.0, 1.3 and 3.0 were rebuilt one by one
  from the current flow to their final DEF digests (runs 041 and 042), but
  no clean ``make signoff`` of all seven levels has run since the flow
  changed, so release 4.0 is not declared released.

=================================
026 Release runs of every level
=================================

``signoff run --release`` was given each of the three configurations in
turn, in the project folder at commit 6fe24a0, on the builds of runs 023
and 024, whose final DEFs are those that the clean clone of run 025
rebuilt. Each run took about 13 minutes at eight jobs. The last lines
were::

  SIGNOFF PASS ananke_rbs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ananke_rbs_1_1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS ananke_rbs_1_2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every report sets the release flag and leaves nothing out. Lock was
applicable and passed on each level, the frozen check passed 7 of 7 items
on release 1.1 and 12 of 12 on release 1.2, the goals of each
configuration passed, and the record check passed 23 of 23 figures on
each, against the rows of its own name in runs/signoff.csv. There is no
``signoff/pending`` file. Release 1.2 is commit 6fe24a0.

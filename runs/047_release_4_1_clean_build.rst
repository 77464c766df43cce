=======================================================
047 Clean build of eight levels and release run of 4.1
=======================================================

A clean clone of commit 8e9f2f4, with an empty HOME and an empty build
folder, ran ``make signoff SIGNOFF_JOBS=12`` in 162.5 minutes, with the
layout stages at 4 threads and sign-off at 12. The results are given in
the following table.

=======  ==========================  ===========================  =================
Level    Sign-off                    Final DEF, SHA-256           Own checks, clock
=======  ==========================  ===========================  =================
1.0      SIGNOFF PASS, 28 checks     f4d6f2c8...4b42e, run 016    passed
1.1      SIGNOFF PASS, 29 checks     d1467653...2b39, run 021     passed
1.2      SIGNOFF PASS, 29 checks     7beb0c35...d835, run 024     passed
2.0      SIGNOFF PASS, 29 checks     36666e9c...40df, run 030     passed
1.3      SIGNOFF PASS, 29 checks     69d8988e...6b0e, run 034     passed
3.0      SIGNOFF PASS, 29 checks     522cb165...faf1, run 038     passed
4.0      SIGNOFF PASS, 29 checks     adbd8b93...a2cc, run 042     passed
4.1      SIGNOFF FAIL, 25 passed     1e165106...5e8e, run 046     passed
=======  ==========================  ===========================  =================

Every final DEF is at its digest, that of 4.1 equal to run 046's, and the
48 clock reports passed. Sign-off of 4.1 failed the size, equiv, gatesim
and record checks, all for one cause::

  ERROR size         0 of 1 items passed, 0 s
          error run: files.synth: there is no file build/ananke_rbs/release_4_1/1_synth.v
  SIGNOFF FAIL ananke_rbs_4_1 (not signed off): 25 passed; failed: gatesim, size, equiv, record

No make step synthesized release 4.1: its ECO stage starts from the layout
of 4.0, and ``signoff_level`` waited only for the final DEF and GDS. In the
project folder the netlist had been made by hand (``make RELEASE=4_1
synth``), so runs 045 and 046 did not show it. Commit 2f8d939 makes every
level's sign-off and the ECO of 4.1 wait for the synthesized netlist. The
same clone, updated to 2f8d939, then ran ``make RELEASE=4_1
signoff_level`` in 18 minutes. It synthesized 4.1, to a netlist equal to
the project folder's (6d7bb007...), and signed it off on the layout of the
clean build with SIGNOFF PASS and 29 checks. Every own check passed again,
with power beside 4.0 at +0.03% on the workload, 34 spare clusters and the
write-edge probe; the clock reports of the clean build stood, since the
layout had not changed.

``signoff run signoff/ananke_rbs_4_1.toml --release`` then ran in the
project folder at commit 2f8d939, on the layout of run 046, whose final DEF
the clean build repeated, in 613 s::

  PASS  lock         2 of 2 items passed
  PASS  frozen       9 of 9 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        8 of 8 items passed
  PASS  record       24 of 24 items passed
  SIGNOFF PASS ananke_rbs_4_1: 30 passed; not applicable: antenna, rebuilt, levels, faults

At a release sign-off leaves the extra bench out, so the mutant check
counts the main bench alone, 28 of 30 with survivors 1 and 15, where the
write-edge probe catches survivor 15 outside it (run 045). Nothing is
open. ``.ci/run`` on a clean clone of 2f8d939 with an empty HOME gave 14
passed, 0 failed, in 19.8 minutes.

A clean build of all eight levels at one commit that gives SIGNOFF PASS on
each, and ``signoff run --release`` on the seven older levels at that
commit, were not run in this session; their release runs of run 044, at
commit 8e7bbc4, are on the same final DEFs.

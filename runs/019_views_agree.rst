===========================================
019 Hand-off views that agree with sign-off
===========================================

The hand-off views of release 1.0 failed their read-back on one item in
run 015, because the netlist timed with the SPEF view read 30.2 ps less
setup slack than sign-off. This run finds the cause in the flow's
extraction, moves the extraction to the extractor that sign-off runs, and
adds timing models of scan shift mode. The views were built from a copy of
the layout of release 1.0 (the DEF and GDS of run 011, same SHA-256) with::

  make views views_check FINAL_DIR=build/ref_1_0 BUILD=build/h_views2

Every output went under build/h_views2. Every tool ran at four threads.

1 Cause
=======

The flow extracted the layout with the router's own extractor. From the
kit's rules it counts 67.51 pF of wire capacitance on the layout of
release 1.0, where OpenROAD's extractor, which sign-off runs, counts
61.32 pF on the same DEF (10.1% less). The inputs were ruled out one by
one: the router gives 67.51 pF whether it reads the .odb or the DEF, with
or without a process corner, with or without fill, and with the via and
M8/M9 resistances or without them. The router's patches, which the DEF
holds as extra pieces of metal (590,055 against 584,490 in the .odb),
leave the figure as it is. Without the power grid the two extractors still
differ by 9.6% (63.05 against 57.55 pF). OpenROAD, given the kit's via
resistances, writes sign-off's SPEF of the same layout apart from its date
line, so sign-off's inputs add nothing of their own.

Net by net the gap is steady, with a median of +10.0% and four nets in
five between +5.8% and +17.5%. A fit of each net's capacitance to its wire
length per layer gives the figures of the following table, in fF/um.

=====  ==========  ==========  ==========
Layer  Router's    OpenROAD's  Difference
=====  ==========  ==========  ==========
M2     0.217       0.177       +22%
M3     0.158       0.142       +11%
M4     0.192       0.180       +7%
M5     0.173       0.158       +9%
M6     0.182       0.175       +4%
M7     0.187       0.184       +2%
=====  ==========  ==========  ==========

The 56 clock nets of the wide rule (0.16 um on M6 and M7) carry 842 fF by
the router's extraction and 467 fF by OpenROAD's. On single wires the two extractors
agree. The gap comes from crowded surroundings, as the 20 um M2 wires of
the following table show, in fF.

=========================================  ========  ==========  ==========
Surroundings                               Router's  OpenROAD's  Difference
=========================================  ========  ==========  ==========
none                                       1.255     1.254       +0.1%
three M2 wires each side at 36 nm pitch    4.207     4.206       0.0%
M1 wires below at 36 nm pitch              1.973     1.971       +0.1%
M3 wires above at 36 nm pitch              2.843     2.840       +0.1%
M1 below and M3 above                      3.382     2.734       +24%
M1 below, M3 above and M2 beside           6.793     4.581       +48%
M4 wires above, M3 empty                   2.140     1.856       +15%
=========================================  ========  ==========  ==========

The two extractors read the rules alike for one neighbouring layer, but
they combine several neighbouring layers, and a layer two levels away,
differently, and the router's gives more each time. The lower layers sit
in the densest surroundings, so M2 and M3 differ most. Which model is
nearer the silicon was not measured. Sign-off judges the block by
OpenROAD's.

2 Fix
=====

``extract_layout`` (flow/extract.tcl) now writes the loaded layout as DEF
and has OpenROAD extract it in a session of its own. That session reads the
kit's LEF, the DEF and the slow Liberty files, sources the kit's setRC.tcl
for the via resistances, and extracts with rcx_patterns.rules. The SPEF is
then read back into the router's session. The final stage calls the proc
as before, and the ECO stage can call it on any loaded database. The views
take their own extraction of ``$(FINAL_DIR)/final.odb`` through the same
proc (flow/views_extract.tcl), and their SPEF, SDC and models come from it.

On release 1.0 the new SPEF equals sign-off's SPEF of the same layout
apart from its date line. The extraction log and sign-off's agree::

  [INFO RCX-0045] Extract 42428 nets, 462246 rsegs, 462246 caps, 646723 ccs

The final stage was also run by hand on a copy of the routed database of
release 1.0 (build/h_views2/final_stage). It wrote a DEF with the SHA-256
of release 1.0 and the same SPEF, and its own timing report moved from
100.40 to 118.02 ps of setup slack.

3 Shift models
==============

The views gain a Liberty model of shift mode at SS and at FF. The models
are now named after mode and corner (ananke_rbs_func_SS.lib,
ananke_rbs_shift_FF.lib and so on), each written in a session of one
corner from the mode's SDC without its driving cells. In the shift models
scan_in[7:0] and scan_en have setup and hold arcs to scan_clk, scan_out[7:0]
has clock-to-output arcs from scan_clk, and scan_mode, clk_core and clk_mc
have none, because the constraints hold them. The functional ports keep
the shift constraints' bound of one scan period.

Without the driving cell of the constraints, the model sessions read the
hold of scan_in[6] to u_window.entry[19].passed[2] as 18.66 ps short at SS
and 13.08 ps short at FF. Sign-off, with the BUFx2_ASAP7_75t_R driver,
reads 23.43 and 7.28 ps. The models therefore ask that much hold of the
chip's own driver and wire at that pin.

The read-back reads each model at its corner, and for each shift model it
checks that every scan_in and scan_en pin has both arcs and every scan_out
pin its clock-to-output arc. The fast shift model must also be faster than
the slow one at both ends.

4 Read-back
===========

The slacks of the netlist timed with the SPEF and SDC views are given in
the following table, in ps, before the fix (router's extraction, run 015
repeated on the same copy) and after it. The sign-off figures are those of
the sign-off record run of the same layout (build/signoff/record), with
the same constraints, configuration and sign-off version 1.6d.

=====  ======  =======  =======  ========  ======  =====  ========
Mode   Corner  Setup    Setup    Setup     Hold    Hold   Hold
               before   after    sign-off  before  after  sign-off
=====  ======  =======  =======  ========  ======  =====  ========
func   SS       100.40   118.02    130.58   44.62  39.66     39.50
func   TT       257.69   261.56    265.27   28.02  26.65     27.06
func   FF       324.13   326.85    329.93   16.55  12.54     15.39
shift  SS      4903.52  4925.05   4923.60   20.61  24.66     23.43
shift  TT      5238.97  5255.96   5253.00   12.07  14.21     15.37
shift  FF      5417.89  5431.50   5428.20    6.40   4.64      7.28
=====  ======  =======  =======  ========  ======  =====  ========

Every mode and corner now lies within 12.6 ps of sign-off, on either side.
The rest of the func SS gap is the router's timer and not the parasitics.
On the worst path (u_window.selected[6] to u_window.entry[13].row_hit)
both timers give the same required time within 0.2 ps, and the router's
arrival is 12.4 ps later, 7.3 ps of it in the OA332x1 behind the 27-load
rebuffer610. The shift FF hold moved 1.8 ps further from sign-off, which
was not traced.

The judged lines of the check ended as follows, without the detail lines
between them::

  PASS  func clock to output FF 168.9 to 344.2 ps, SS 295.2 to 588.7 ps
  PASS  shift SS model read into the timer
  PASS  shift SS model times the scan ports
  PASS  shift FF model read into the timer
  PASS  shift FF model times the scan ports
  PASS  shift clock to output FF 173.1 to 348.5 ps, SS 303.1 to 597.1 ps
  PASS  setup and hold met in every mode and corner
  PASS  worst setup 118.02 ps, sign-off 130.58 ps, -12.56 within 22.22
  PASS  worst hold 4.64 ps, sign-off 7.28 ps, -2.64 within 22.22
  12 passed, 0 failed

Each model reports 342 inputs and 351 outputs. The shift models report
8 of 8 scan_in and 1 of 1 scan_en pins with setup and hold and 8 of 8
scan_out pins with clock to output.

5 Failing cases
===============

``make views_check_cases`` copies the built views, doctors the models and
runs the whole check on each copy. Every new item failed on its case, as
recorded in tests/cases/views_check_cases.txt and given in the following
table.

==================  ==============================  =======================
Case                Doctoring                       Items that failed
==================  ==============================  =======================
as_built            none                            none (12 passed)
func_fast_is_slow   func FF model copied from func  func clock to output
                    SS
shift_fast_is_slow  shift FF model copied from      shift clock to output
                    shift SS
shift_is_func       shift SS model copied from      shift SS model read,
                    func SS                         scan ports and clock
                                                    to output
scan_in_hold_cut    hold arcs of scan_in cut from   shift FF scan ports
                    shift FF
cells_renamed       cell renamed in all four        all four model reads,
                    models                          both shift scan ports,
                                                    both clock-to-output
                                                    items
==================  ==============================  =======================

The worst setup item failed on the router's extraction before the fix
(section 4).

6 Not run
=========

Sign-off was not run again, since its record run covers the same layout,
constraints and configuration. No chip top was routed or timed with the
abstract or the models, and the GDS was not read back. The extraction was
not compared with a field solver, so which extractor is nearer the silicon
is open. The ECO stage of release 1.1 was not run with the new proc.

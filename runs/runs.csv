run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
000,2026-12-25,e755a00,place,0.094,0,,,,7593.6,WINDOW_DEPTH 32: 24938 synthesized and 27183 placed cells; ideal clocks
000,2026-12-25,e755a00,place,0.025,0,,,,8654.1,WINDOW_DEPTH 48: 32647 synthesized and 35743 placed cells; ideal clocks
001,2026-12-25,e755a00+work,cts,0.086,0,0.009,,,9680,first trees; 26 clock pins over 60 ps at TT (95.7 ps; estimate)
001,2026-12-25,e755a00+work,cts,0.070,0,0.006,,,9695,clock slew aim 55 ps; 2 pins over at TT (68.5 ps; estimate)
002,2026-12-25,e755a00+work,route,0.050,0,0.010,17,1,9695,clock rule 0.16 um and 2x spacing; 1 M6 spacing marker left
002,2026-12-25,e755a00+work,final,0.076,0,0.009,17,0,9726,clock rule 0.16 um and 1x spacing; route clean; functional mode only
003,2026-12-25,e755a00+work,signoff_timing,0.076,0,-0.0586,17,0,9726,272 ports unbuffered; shift hold scan_in -58.6 ps
003,2026-12-25,e755a00+work,signoff_timing,0.104,0,-0.0058,13,0,9765,port buffers and scenes; 27 pins over slew (scan_en); scan_clk unbuffered
004,2026-12-25,14dec0a,final,0.1051,0,0.0077,16,0,10023,scan_en repair; scan_clk buffer; hold margin 20 ps
004,2026-12-25,14dec0a,signoff_timing,0.1084,0,0.0066,16,0,10023,slack electrical clocks pass
005,2026-12-25,7597b63,final,0.1106,0,0.0178,15,0,9922,clusters of 64 sinks in 60 um; insertion 335.0 ps; skew 28.0/11.9 ps
006,2026-12-25,8c18703,signoff_decks,0.1106,0,0.0178,15,576,9922,grid via stacks: M7.W.2 45 and V6.S.1-2-3 531 markers; lvs pass
006,2026-12-25,8c18703+trial,signoff_decks,0.1160,0,0.0163,13,0,9929,trial grid with M7 straps: drc and grid pass (not in the flow)
007,2026-12-25,8c18703,signoff_full,0.1208,0,0.0164,15,576,9922,FAIL: electrical (scan_mode tree 587 ps) drc (grid vias 576) ir (VDD 5.81% VSS 12.05%); 25 passed
008,2026-12-25,62e2a55,final,0.1099,0,0.0154,15,0,9922,scan_mode tree repaired; insertion 335.3 ps; skew 28.0/12.1 ps
008,2026-12-25,666e6e8,signoff_timing,0.1204,0,0.0144,15,0,9922,slack electrical clocks pass on build/ananke_rbs (same layout as 62e2a55)
008,2026-12-25,fd1326c,signoff_ir,0.1208,0,0.0164,15,,9922,15 bumps per rail in the same rows: VDD 5.81% VSS 8.92% (layout of 007)
006,2026-12-25,fd1326c+trial,signoff_ir,0.1160,0,0.0163,13,0,9929,trial grid with M7 straps and the 15-bump map: VDD 5.39% VSS 12.94%
009,2026-12-25,e3d1427,signoff_decks,,,,,0,,grid steps down through M7 straps under the M9 straps: drc grid lvs routing pass
009,2026-12-25,e17f107,signoff_ir,0.0963,0,0.0136,,0,9924,M5/M6 every 2.7 um and M7-M9 every 5 um; bumps on own-rail crossings: VDD 1.67% VSS 1.67% (10.5 mV)
009,2026-12-25,e17f107,signoff_timing,0.0963,0,0.0136,,0,9924,slack electrical clocks pass on build/ananke_rbs; global route overflow 97 tracks (36 before)
010,2026-12-25,b99ddfa,signoff_full,0.0963,0,0.0136,97,0,9924,SIGNOFF PASS (29 checks); own clock report fails clk_core insertion 351.2 ps (limit 350)
011,2026-12-25,6d0d4a6,final,0.1004,0,0.0089,0,0,9968,port buffer BUFx6f and root mux AO22x2; M6 straps every 5.4 um; channels and macro-end strips at 30%; routability-driven placement: clk_core insertion 318.9 ps
011,2026-12-25,8610bf9,signoff_full,0.1306,0,0.0073,0,0,9968,SIGNOFF PASS (28 checks) with --record; IR VDD 1.93% VSS 1.96%; scan_en timed in shift mode; pointer crossings bounded by 1000 ps
012,2026-12-25,2c84fd0,bench,,,,,,,mutants 29 of 30 and control 20 of 20 caught; coverage 100%; survivor rbs_issue ar_empty read_pointer[1] stuck at 0 only holds the window gate open at idle: make gate_idle passes 12 of 12 runs on the RTL and fails 11 of 12 on the mutant
013,2026-12-25,591e34e,clock_record,,,,,,,insertion and skew by region at SS and FF in func and shift from make clock_record; clk_core 288.3 to 318.9 ps and clk_mc 241.5 to 264.3 ps at func SS
014,2026-12-25,591e34e,idle_ratio,,,,,,,idle standard-cell power 0.575 mW against 13.19 mW full load: 4.36%; all five gates closed in the idle window
015,2026-12-25,c08110a,views,0.1004,,0.0064,,,,"make views and make views_check on run 011: 6 of 7 items pass; worst setup 30.2 ps below sign-off, outside the 22.2 ps band"
016,2026-12-25,da15a51,signoff_full,0.1306,0,0.0073,0,0,9968,make signoff from a clean checkout: SIGNOFF PASS (28 checks; lock not applicable outside the project folder); clock report and every own check pass; 19 min 19 s
017,2026-12-25,7785f27,signoff_release,0.1306,0,0.0073,0,0,9968,signoff run --release on the build of run 016: SIGNOFF PASS (29 checks) with nothing open; release 1.0
018,2026-12-25,4b3c1ea,bench,,,,,,,"irq_error rule of release 1.1: six parts in axi_error pass; the four that expect the flag set fail on the RTL of release 1.0; bench 17/17, coverage 100%, mutants 29/30 and 20/20; gates closed at idle 12/12"
019,2026-12-25,895a1c6,views,0.1180,,0.0046,,,,make views_check on the layout of release 1.0 with OpenROAD's extraction: 12 of 12 items; every mode and corner within 12.6 ps of sign-off; shift-mode models added
020,2026-12-25,8894f85,eco_signoff_record,0.1306,0,0.0073,0,0,10016,"ECO of release 1.1 on release 1.0: 10 cone cells added, 2 swept, irq_error on the free clk_core branch, 41 spare clusters (451 cells); SIGNOFF PASS (29 checks) with frozen 7/7; figures renewed"
021,2026-12-25,8894f85,signoff_full,0.1306,0,0.0073,0,0,10016,make signoff from a clean checkout: release 1.0 rebuilt and ECO repeated (same final DEF as run 020); SIGNOFF PASS (29 checks; lock not applicable outside the project folder); clock report and every own check pass; 25 min 29 s
022,2026-12-25,1a39798,signoff_release,0.1306,0,0.0073,0,0,10016,signoff run --release on the ECO layout: SIGNOFF PASS (30 checks; lock and frozen applicable) with nothing open; release 1.1
023,2026-12-25,975528a,signoff_full,0.1306,0,0.0073,0,0,9968,"releases as patches: make final gives run 016's DEF and the 1.1 ECO run 021's; base SIGNOFF PASS (29 checks) and ananke_rbs_1_1 SIGNOFF PASS (30 checks, frozen and goals 7/7); clock report and own checks pass on both"
024,2026-12-25,7396d93,eco_signoff_record,0.1306,0,0.0073,0,0,10016,"metal-only ECO of release 1.2 on release 1.1: one spare AO22 as a two-input AND, 4 nets rerouted, no cell changed; SIGNOFF PASS (29 checks) with frozen 12/12 and goals 7/7; GDS differs on M2-M6 and V1-V5 only; 1.2 figures recorded"
025,2026-12-25,cfa99a7,signoff_full,0.1306,0,0.0073,0,0,10016,"make signoff from a clean clone: every level rebuilt with the DEFs of runs 016/021/024; SIGNOFF PASS for ananke_rbs (28), ananke_rbs_1_1 (29) and ananke_rbs_1_2 (29), lock not applicable outside the project folder; clock report, own checks and mask comparison pass; 61 min 42 s"
026,2026-12-25,6fe24a0,signoff_release,0.1306,0,0.0073,0,0,10016,"signoff run --release on each configuration: ananke_rbs PASS (29), ananke_rbs_1_1 PASS (30) and ananke_rbs_1_2 PASS (30), lock, frozen, goals and record applicable and passing, nothing open; release 1.2"
027,2026-12-25,51f750c,bench,,,,,,,release 2.0 bench patch: every bench at the run's clock periods; at 1.x the same items and FIGURE lines as the bench of 1.2 (coverage 100/100 and mutants 29/30 and 20/20); at 2.0 bench 17/17 and 1000 beats per kcycle; R19 held-AR case; latency probe fails a first tile at 11 cycles and clk_mc at 1.05 ns fails the goal (952)
028,2026-12-25,cf2b209,place,-0.0095,-0.0302,,0,,9523.6,release 2.0 placed trial at clk_core 1.000 ns and clk_mc 0.900 ns: 32523 synthesized and 35472 placed cells; ideal clocks at SS func; worst path u_issue.issue_count to an entry row_hit through issue_fire; floorplan and grid as the base; SLVT 5.8%; early sign-off passes
029,2026-12-25,6622420,signoff_full,0.1306,0,0.0073,0,0,10016,"after the groundwork of 2.0: make signoff from a clean clone of 1d8b2ed rebuilt the DEFs of runs 016, 021 and 024 with SIGNOFF PASS 28/29/29 and every own check; signoff run --release at 6622420 PASS 29/30/30 with lock, frozen, goals and record; release 2.0 built through placement from a clean clone with the netlist and placed DEF of run 028"
030,2026-12-25,01202d0,place,-0.0095,-0.0300,,0,,9587,"release 2.0 with the grade's spare mix at placement: 36 clusters, 504 cells; ideal clocks at SS func"
030,2026-12-25,01202d0,cts,0.0224,0,0.0200,,,9969,"release 2.0 after the clock trees and repair: 4762 hold buffers; clock report later passes per region at SS (clk_core 285.0 ps, skew 21.0 ps)"
030,2026-12-25,01202d0,groute,0.0213,0,0.0200,0,,,"release 2.0 after repair on global routes: the first route overflowed 2 edges by one track, the route after repair none"
030,2026-12-25,01202d0,final,0.0314,0,0.0109,0,0,10024,"release 2.0 routed, filled and extracted by the flow; 0 router violations; credit path +136.5 ps after Vt swaps and a BUFx12f broadcast, no RTL patch"
030,2026-12-25,8a1769a,signoff_full,0.0326,0,0.0126,0,0,10024,"signoff run of ananke_rbs_2_0 at 1.000/0.900 ns: SIGNOFF PASS (30) after --record (29); clock report and own checks pass (SLVT 1.3%, idle 3.62%, latency probe 9 cycles); R20 ports inside 405.4/490 and 361.1/400 ps; R22 frozen 7/7; views 12/12"
031,2026-12-25,8a1769a,signoff_full,0.0326,0,0.0126,0,0,10024,"make signoff from a clean clone of 8a1769a (71m44s): SIGNOFF PASS 28/29/29/29 on ananke_rbs, _1_1, _1_2, _2_0 with every own check, clock report, masks and the 2.0 latency probe; final DEFs f4d6f2c8, d1467653, 7beb0c35, 36666e9c"
031,2026-12-25,ba95b80,signoff_release,0.0326,0,0.0126,0,0,10024,"signoff run --release on each configuration: ananke_rbs PASS (29), ananke_rbs_1_1 PASS (30), ananke_rbs_1_2 PASS (30), ananke_rbs_2_0 PASS (30), lock, frozen, goals and record passing, nothing open; release 2.0"
032,2026-12-25,d55fc7e,power,,,,,,,"baseline of release 1.3: standard-cell power of release 1.2 at SS by the power script, macros left out: workload 12.90 mW (registers 7.43, clock tree 3.11, logic 2.36), idle 0.553 mW, leakage 0.331 mW (LVT 0.201, SLVT 0.097, RVT 0.033)"
033,2026-12-25,4daacbb,place,0.1290,0,,,,9299,"release 1.3 placed trial: 29549 synthesized cells with 312 leaf clock gates on 3076 registers; ideal clocks at SS func; leaf gate enables +182.7 ps, credit path +281.5 ps; utilization 53.57%; frozen 7/7; four banks with late enables left ungated"
034,2026-12-25,4daacbb,final,0.0443,0,0.0167,0,0,,"release 1.3, first build: tree builder sized 140 leaf gates on SLVT, repair margin 0; setup +44.3 ps under the +50 ps floor"
034,2026-12-25,4daacbb,final,0.0556,0,0.0161,0,0,9771,"release 1.3, final build: leaf gates on LVT, repair margin 40 ps, recovery at +80 ps placed and +55 ps routed; 0 router violations; no overflow after repair"
034,2026-12-25,93a45ee,signoff_full,0.0561,0,0.0077,0,0,9771,"signoff run --record of ananke_rbs_1_3: SIGNOFF PASS (29); power against 1.2 in one run: workload -27.4%, leakage -70.5%, idle 0.249 mW, ratio 2.66%; clock means +7.2/+5.9 ps clk_core and -1.3/-1.2 ps clk_mc at SS/FF; views 12/12; spare mix 32/32; SLVT 0.2%"
035,2026-12-25,93a45ee,signoff_full,0.0561,0,0.0077,0,0,9771,"make signoff from a clean clone of 93a45ee (97.5 min): SIGNOFF PASS 28/29/29/29/29 on ananke_rbs, _1_1, _1_2, _2_0, _1_3 with every own check and clock report, the 1.3 power targets and spare mix; final DEFs f4d6f2c8, d1467653, 7beb0c35, 36666e9c, 69d8988e"
035,2026-12-25,7396454,signoff_release,0.0561,0,0.0077,0,0,9771,"signoff run --release on each configuration: ananke_rbs PASS (29), ananke_rbs_1_1 PASS (30), ananke_rbs_1_2 PASS (30), ananke_rbs_2_0 PASS (30), ananke_rbs_1_3 PASS (30), lock, frozen, goals and record passing, nothing open; release 1.3"
036,2026-12-26,7396454,groute,,,,0,,,"release 1.3 route after the trees read by class: the 8,906 edges are the router's first-pass figure; that route ended with 0 edges over (2.0: 2, 1.3 trial: 4); wide rule on the trunk only ended 1 edge over and was not taken"
037,2026-12-26,abadc10,groute,,,,3,,,"release 3.0 floorplan 1 (1.x scripts at the new outline): route after the trees 3 edges over; window 9.67 horizontal wires per gcell against 1.3's 8.77"
037,2026-12-26,abadc10,groute,,,,21,,,"release 3.0 floorplan 2 (window guide at 1.3's area, strips 6 um, M6 straps out over the FIFO row, M6/M7 reserve 15%): route after the trees 21 edges over"
037,2026-12-26,abadc10,groute,0.0759,0,,0,,,"release 3.0 floorplan 3 (floorplan 2 with the FIFO row 2.16 um up over a cell-free corridor, M6 straps kept): route after the trees without overflow, frozen; window 8.92 wires per gcell (1.7% over 1.3); utilization 58.7% floorplan basis, 59.79% plan basis"
038,2026-12-26,5049dfb,final,,,-0.0001,0,0,,"release 3.0 build 1 (FIFO row 1.10 um up, M6 straps out): final stage stopped on hold -0.07 ps at scan_in[6] in shift FF"
038,2026-12-26,5049dfb,signoff_full,0.0556,0,0.0227,0,0,,"release 3.0 build 2 (hold repair on global routes to 30 ps): sign-off IR 5.85% VDD / 5.22% VSS at the FIFO RAMs, every other check passed"
038,2026-12-26,5049dfb,signoff_full,0.0551,0,0.0232,0,0,,"release 3.0 build 3 (FIFO row 2.16 um up, M6 straps kept): sign-off electrical failed, 5 pins at 340 ps slew after routed leakage recovery"
038,2026-12-26,a383cd5,signoff_full,0.0554,0,0.0233,0,0,16628,"signoff run --record of ananke_rbs_3_0: SIGNOFF PASS (29); final DEF 522cb165; IR 2.03%; power against 1.2 with 1.3 beside: workload -29.2%, leakage -65.2%, idle 0.262 mW, ratio 2.87%; clk_core mean 285.0/167.0 ps, clk_mc 226.6/134.0 ps at SS/FF; own checks and clock report passed"
039,2026-12-26,a383cd5,signoff_full,0.0554,0,0.0233,0,0,16628,"make signoff from a clean clone of a383cd5 (131.3 min): SIGNOFF PASS 28/29/29/29/29/29 on ananke_rbs, _1_1, _1_2, _2_0, _1_3, _3_0 with every own check and clock report; final DEFs f4d6f2c8, d1467653, 7beb0c35, 36666e9c, 69d8988e and 522cb165 (3.0 equal to run 038)"
039,2026-12-26,09f39a7,signoff_release,0.0554,0,0.0233,0,0,16628,"signoff run --release on each configuration in the project folder: ananke_rbs PASS (29), _1_1 PASS (30), _1_2 PASS (30), _2_0 PASS (30), _1_3 PASS (30), _3_0 PASS (30), lock, frozen, goals and record passing, nothing open; release 3.0 is 09f39a7; views of 3.0 12/12"
040,2026-12-26,731e192,bench,,,,,,,"release 4.0 function checks on its sources: bench 17 of 17 with workload and latency_100ns at 1000 beats per kcycle and long_latency 673 with 64 bursts out, coverage 100% of lines and branches, mutants 28 of 30 and control 20 of 20, gate_idle every run, latency probe 9 cycles; 629 beats per kcycle in latency_100ns on 1.3's RTL"
041,2026-12-26,4a14df6,place,0.0247,0,,0,,10099,"release 4.0 placed trial, frozen floorplan (3.0's lift and window guide, strips 3 um, placer spreading to 0.85, FIFO RAMs stepped for an M5 track 4 nm outside their pin edges): route after the trees without overflow, 4.63 and 6.29 horizontal wires per gcell over the FIFO row and in the return region; FP1 10, FP2 17, FP3 205 edges over"
042,2026-12-26,754da2b,signoff_full,0.0527,0,0.0223,0,4,18476,"release 4.0 routed: 26 sign-off checks pass (IR 1.48/1.53%, clk_core mean 296.8/173.0 ps and clk_mc 235.9/139.5 ps at SS/FF, power +4.4% workload and +18.8% leakage beside 1.3, idle ratio 2.71%); routing, drc and lvs fail at one knot of two write-data nets on FIFO RAM 3's pin edge and stand pending with the record"
042,2026-12-26,35bbdbc,signoff_full,0.0513,0,0.0217,0,0,18476,"release 4.0 routed with the first two M5 tracks beside the FIFO RAMs' pin edges kept free: router and DRC clean; signoff run --record SIGNOFF PASS (29) at 26f08c5; clk_core mean 296.9/173.0 ps and clk_mc 236.0/139.5 ps at SS/FF; power beside 1.3 +4.3% workload, +18.7% leakage, idle ratio 2.71%; own checks passed"
043,2026-12-26,26f08c5,signoff_release,0.0513,0,0.0217,0,0,18476,"signoff run --release of ananke_rbs_4_0 in the project folder: SIGNOFF PASS (30), nothing open; views of 4.0 read back 12 of 12"
043,2026-12-26,eb2d289,signoff_release,,,,0,0,,"signoff run --release on the six older configurations in the project folder, on their layouts of run 039: ananke_rbs PASS (29), _1_1, _1_2, _2_0, _1_3, _3_0 PASS (30), nothing open"
044,2026-12-26,8e7bbc4,signoff_full,0.0513,0,0.0217,0,0,18476,"make signoff from a clean clone of 8e7bbc4 (177.2 min): SIGNOFF PASS 28/29/29/29/29/29/29 on ananke_rbs, _1_1, _1_2, _2_0, _1_3, _3_0, _4_0 with every own check and clock report; final DEFs f4d6f2c8, d1467653, 7beb0c35, 36666e9c, 69d8988e, 522cb165 and adbd8b93 (4.0 equal to run 042); a second make of each level ran no step"
044,2026-12-26,8e7bbc4,signoff_release,0.0513,0,0.0217,0,0,18476,"signoff run --release on each configuration in the project folder at 8e7bbc4 (73.0 min): ananke_rbs PASS (29), _1_1, _1_2, _2_0, _1_3, _3_0 and _4_0 PASS (30), lock, frozen, goals and record passing, nothing open; release 4.0 is 8e7bbc4"
045,2026-12-26,60ecda8,function,,,,,,,"release 4.1 sources (ten patches): design 14/14, bench 17/17 with the AXI bound at most 64 reads in every run, reset_core_full 64 reads in the flush (4.0: 96), slow_flush passing; coverage 100/100%; mutants 29/30 with the write-edge probe (28/30 main bench alone), control 20/20; on 4.0's RTL the bound fails reset_core with 65 reads; the write-edge probe fails every run on FIFO slice 0's inverted write clock on 4.0 and 4.1; flow model passes and its 1.x/4.0 variant is refuted; bench_cases_4_0 9/9 and bench_cases_4_1 3/3 as expected"
046,2026-12-26,ce45ad5,signoff_full,0.0513,0,0.0217,0,0,18476,"release 4.1 ECO on 4.0's routed database: 10 axi spares, 21 nets rerouted, 0 cells added, removed, moved or resized; bound +287.6 and axi_arready +60.6 ps setup before routing (floor +50), +263.3 and +61.1 after; signoff run --record SIGNOFF PASS (29), frozen 9/9, equiv and rtl pass; clock report equal to 4.0's; power beside 4.0 +0.03% workload; own checks passed; views 12/12; final DEF 1e165106...5e8e"
047,2026-12-26,8e9f2f4,signoff_full,0.0513,0,0.0217,0,0,18476,"make signoff from a clean clone of 8e9f2f4 (162.5 min, sign-off at 12 jobs): SIGNOFF PASS 28/29/29/29/29/29/29 on ananke_rbs, _1_1, _1_2, _2_0, _1_3, _3_0, _4_0 with every own check and clock report; all eight final DEFs at their digests, 4.1 equal to run 046; ananke_rbs_4_1 FAIL (size, equiv, gatesim, record) for want of its synthesized netlist, which no make step built; after the fix of 2f8d939 make RELEASE=4_1 signoff_level in the same clone: SIGNOFF PASS (29), own checks passed"
047,2026-12-26,2f8d939,signoff_release,0.0513,0,0.0217,0,0,18476,"signoff run --release of ananke_rbs_4_1 in the project folder: SIGNOFF PASS (30), lock, frozen, goals and record passing, nothing open; mutants 28/30 by the main bench at the release; .ci/run on a clean clone of 2f8d939: 14 passed"
048,2026-12-27,2d2e22f,function,,,,,,,"releases 1.2.1 and 2.1 sources (patches of 1.2 or 2.0 plus eco/release_1_2_1): design 14/14, bench 17/17 with the AXI bound at most 32 reads in every run and the slow flush of reset_core; coverage 100/100% and mutants 29/30 (control 20/20) at 1.2.1; on 1.2's and 2.0's RTL reset_core fails with 33 reads at the controller, then a good beat the controller never returned; bench_cases_1_2_1 and bench_cases_2_1 4/4 each, the RTL bound planted at 33 failing the bound check alone"
048,2026-12-27,f72ba9c,eco,,,,,0,,"ECO of the AR bound on the final DEFs of 1.2, 2.0, 1.3, 3.0 and 4.0 at their digests: 10, 9, 10, 10 and 10 spares, 20, 19, 20, 20 and 21 nets, no new cell; routed setup from axi_arready +131.4, +50.5, +59.6, +58.3 and +61.1 ps (floor +50); ar_wake found by function, 2.0's as its complement; 4.1 made again at its digest 1e165106 before the fill was kept, then with the fill kept at 1245ca1c, its GDS differing from 4.0's in 12 metal and via layers only; final DEFs 5b1cdb1e, f53045c0, 215792e7, 1fcb4244"
049,2026-12-27,f72ba9c,signoff_record,0.1306,0,0.0072,0,0,18476,"signoff run --record of ananke_rbs_1_2_1 in the project folder: SIGNOFF PASS (29), lock compared, frozen 9/9 against 1.2, 20 nets rerouted; own checks passed, power +0.02% beside 1.2, masks_bound 12 metal and via layers"
049,2026-12-27,f72ba9c,signoff_record,0.0326,0,0.0124,0,0,18476,"signoff run --record of ananke_rbs_2_1: SIGNOFF PASS (29), frozen 9/9 against 2.0, 19 nets; own checks passed, latency probe 9 cycles, power +0.03% beside 2.0, masks_bound 12 layers"
049,2026-12-27,f72ba9c,signoff_record,0.0561,0,0.0084,0,0,18476,"signoff run --record of ananke_rbs_1_3_1: SIGNOFF PASS (29), frozen 9/9 against 1.3, 20 nets; own checks passed, power targets of 1.3 against 1.2 pass (-27.32%), +0.04% beside 1.3, spare mix 32/32 with 10 in use, masks_bound 12 layers"
049,2026-12-27,f72ba9c,signoff_record,0.0554,0,0.0234,0,0,16628,"signoff run --record of ananke_rbs_3_1: SIGNOFF PASS (29), frozen 9/9 against 3.0, 20 nets; own checks passed, power targets pass (-29.19%), +0.06% beside 3.0, pins 669/669 held to 1.3, masks_bound 10 layers"
049,2026-12-27,97b66fd,signoff_record,0.0513,0,0.0217,0,0,18476,"signoff run --record of ananke_rbs_4_1 on the layout made again with the fill kept: SIGNOFF PASS (29), the same figures as run 046"
049,2026-12-27,4fc040d,signoff_release,0.1306,0,0.0072,0,0,18476,"signoff run --release of ananke_rbs_1_2_1 in the project folder: SIGNOFF PASS (30), lock, frozen, goals and record passing, nothing open; views 12/12"
049,2026-12-27,4fc040d,signoff_release,0.0326,0,0.0124,0,0,18476,"signoff run --release of ananke_rbs_2_1: SIGNOFF PASS (30), nothing open; views 12/12"
049,2026-12-27,4fc040d,signoff_release,0.0561,0,0.0084,0,0,18476,"signoff run --release of ananke_rbs_1_3_1: SIGNOFF PASS (30), nothing open; views 12/12"
049,2026-12-27,4fc040d,signoff_release,0.0554,0,0.0234,0,0,16628,"signoff run --release of ananke_rbs_3_1: SIGNOFF PASS (30), nothing open; views 12/12"
049,2026-12-27,4fc040d,signoff_release,0.0513,0,0.0217,0,0,18476,"signoff run --release of ananke_rbs_4_1 made again with the fill kept: SIGNOFF PASS (30), nothing open; own checks as in run 046 (power +0.03% beside 4.0, write-edge probe, latency probe 9), masks_bound 12 metal and via layers, views 12/12; .ci/run on a clean clone of 4fc040d: 16 passed"
050,2026-12-27,9a0a733,signoff_release,0.0513,0,0.0217,0,0,18476,"make signoff SIGNOFF_JOBS=12 SIGNOFF_BARS=--release from a clean clone of 9a0a733 beside the project folder (305.4 min): SIGNOFF PASS under the release bars with nothing open on all twelve configurations (29 for ananke_rbs, 30 for each other), lock and record passing on each; all twelve final DEFs at their digests; 72 clock reports and every own check passed; equivalence job proves 1.2.1 and 2.1, inconclusive on 1.3.1; .ci/run on a clean clone of 9a0a733: 16 passed; figures are those of 4.1; declares 4.1, 1.2.1, 2.1, 1.3.1 and 3.1"

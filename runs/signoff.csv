name,figure,value
ananke_rbs,bench_cycles,12270
ananke_rbs,bench_idle_end_ns,2368
ananke_rbs,bench_idle_start_ns,146
ananke_rbs,bench_long_latency_beats_per_kcycle,351
ananke_rbs,bench_return_beats_per_kcycle,1000
ananke_rbs,bench_row_hit_pct,78
ananke_rbs,bench_workload_end_ns,10675
ananke_rbs,bench_workload_start_ns,1575
ananke_rbs,cell_area_um2,5859.66
ananke_rbs,core_area_um2,17253.4
ananke_rbs,die_area_um2,18475.8
ananke_rbs,excepted_endpoints,3376
ananke_rbs,exceptions,29
ananke_rbs,hold_slack_ns,0.007281
ananke_rbs,max_delays_ns,12.111
ananke_rbs,period_ns,1.111
ananke_rbs,power_mw,67.9264
ananke_rbs,setup_slack_ns,0.130578
ananke_rbs,synth_cells,32624
ananke_rbs,timed_endpoints,39448
ananke_rbs,wire_length_um,365300
ananke_rbs_1_1,bench_cycles,12270
ananke_rbs_1_1,bench_idle_end_ns,2368
ananke_rbs_1_1,bench_idle_start_ns,146
ananke_rbs_1_1,bench_long_latency_beats_per_kcycle,351
ananke_rbs_1_1,bench_return_beats_per_kcycle,1000
ananke_rbs_1_1,bench_row_hit_pct,78
ananke_rbs_1_1,bench_workload_end_ns,10675
ananke_rbs_1_1,bench_workload_start_ns,1575
ananke_rbs_1_1,cell_area_um2,5907.55
ananke_rbs_1_1,core_area_um2,17253.4
ananke_rbs_1_1,die_area_um2,18475.8
ananke_rbs_1_1,excepted_endpoints,3378
ananke_rbs_1_1,exceptions,29
ananke_rbs_1_1,hold_slack_ns,0.007276
ananke_rbs_1_1,max_delays_ns,12.111
ananke_rbs_1_1,period_ns,1.111
ananke_rbs_1_1,power_mw,67.9319
ananke_rbs_1_1,setup_slack_ns,0.130575
ananke_rbs_1_1,synth_cells,32897
ananke_rbs_1_1,timed_endpoints,39448
ananke_rbs_1_1,wire_length_um,365918
ananke_rbs_1_2,bench_cycles,12270
ananke_rbs_1_2,bench_idle_end_ns,2368
ananke_rbs_1_2,bench_idle_start_ns,146
ananke_rbs_1_2,bench_long_latency_beats_per_kcycle,351
ananke_rbs_1_2,bench_return_beats_per_kcycle,1000
ananke_rbs_1_2,bench_row_hit_pct,78
ananke_rbs_1_2,bench_workload_end_ns,10675
ananke_rbs_1_2,bench_workload_start_ns,1575
ananke_rbs_1_2,cell_area_um2,5907.55
ananke_rbs_1_2,core_area_um2,17253.4
ananke_rbs_1_2,die_area_um2,18475.8
ananke_rbs_1_2,excepted_endpoints,3378
ananke_rbs_1_2,exceptions,29
ananke_rbs_1_2,hold_slack_ns,0.007276
ananke_rbs_1_2,max_delays_ns,12.111
ananke_rbs_1_2,period_ns,1.111
ananke_rbs_1_2,power_mw,67.932
ananke_rbs_1_2,setup_slack_ns,0.130575
ananke_rbs_1_2,synth_cells,32741
ananke_rbs_1_2,timed_endpoints,39448
ananke_rbs_1_2,wire_length_um,365945
ananke_rbs_1_2_1,bench_cycles,12270
ananke_rbs_1_2_1,bench_idle_end_ns,2368
ananke_rbs_1_2_1,bench_idle_start_ns,146
ananke_rbs_1_2_1,bench_long_latency_beats_per_kcycle,351
ananke_rbs_1_2_1,bench_return_beats_per_kcycle,1000
ananke_rbs_1_2_1,bench_row_hit_pct,78
ananke_rbs_1_2_1,bench_workload_end_ns,10675
ananke_rbs_1_2_1,bench_workload_start_ns,1575
ananke_rbs_1_2_1,cell_area_um2,5907.55
ananke_rbs_1_2_1,core_area_um2,17253.4
ananke_rbs_1_2_1,die_area_um2,18475.8
ananke_rbs_1_2_1,excepted_endpoints,3378
ananke_rbs_1_2_1,exceptions,29
ananke_rbs_1_2_1,hold_slack_ns,0.007216
ananke_rbs_1_2_1,max_delays_ns,12.111
ananke_rbs_1_2_1,period_ns,1.111
ananke_rbs_1_2_1,power_mw,67.9356
ananke_rbs_1_2_1,setup_slack_ns,0.130575
ananke_rbs_1_2_1,synth_cells,32742
ananke_rbs_1_2_1,timed_endpoints,39448
ananke_rbs_1_2_1,wire_length_um,366148
ananke_rbs_1_3,bench_cycles,12270
ananke_rbs_1_3,bench_idle_end_ns,2368
ananke_rbs_1_3,bench_idle_start_ns,146
ananke_rbs_1_3,bench_long_latency_beats_per_kcycle,351
ananke_rbs_1_3,bench_return_beats_per_kcycle,1000
ananke_rbs_1_3,bench_row_hit_pct,78
ananke_rbs_1_3,bench_workload_end_ns,10675
ananke_rbs_1_3,bench_workload_start_ns,1575
ananke_rbs_1_3,cell_area_um2,5662.32
ananke_rbs_1_3,core_area_um2,17253.4
ananke_rbs_1_3,die_area_um2,18475.8
ananke_rbs_1_3,excepted_endpoints,3374
ananke_rbs_1_3,exceptions,29
ananke_rbs_1_3,hold_slack_ns,0.007706
ananke_rbs_1_3,max_delays_ns,12.111
ananke_rbs_1_3,period_ns,1.111
ananke_rbs_1_3,power_mw,64.6902
ananke_rbs_1_3,setup_slack_ns,0.056076
ananke_rbs_1_3,synth_cells,29540
ananke_rbs_1_3,timed_endpoints,40382
ananke_rbs_1_3,wire_length_um,346525
ananke_rbs_1_3_1,bench_cycles,12270
ananke_rbs_1_3_1,bench_idle_end_ns,2368
ananke_rbs_1_3_1,bench_idle_start_ns,146
ananke_rbs_1_3_1,bench_long_latency_beats_per_kcycle,351
ananke_rbs_1_3_1,bench_return_beats_per_kcycle,1000
ananke_rbs_1_3_1,bench_row_hit_pct,78
ananke_rbs_1_3_1,bench_workload_end_ns,10675
ananke_rbs_1_3_1,bench_workload_start_ns,1575
ananke_rbs_1_3_1,cell_area_um2,5662.32
ananke_rbs_1_3_1,core_area_um2,17253.4
ananke_rbs_1_3_1,die_area_um2,18475.8
ananke_rbs_1_3_1,excepted_endpoints,3374
ananke_rbs_1_3_1,exceptions,29
ananke_rbs_1_3_1,hold_slack_ns,0.008432
ananke_rbs_1_3_1,max_delays_ns,12.111
ananke_rbs_1_3_1,period_ns,1.111
ananke_rbs_1_3_1,power_mw,64.6956
ananke_rbs_1_3_1,setup_slack_ns,0.056076
ananke_rbs_1_3_1,synth_cells,28637
ananke_rbs_1_3_1,timed_endpoints,40382
ananke_rbs_1_3_1,wire_length_um,346806
ananke_rbs_2_0,bench_cycles,12014
ananke_rbs_2_0,bench_idle_end_ns,2132
ananke_rbs_2_0,bench_idle_start_ns,132
ananke_rbs_2_0,bench_long_latency_beats_per_kcycle,353
ananke_rbs_2_0,bench_return_beats_per_kcycle,1000
ananke_rbs_2_0,bench_row_hit_pct,78
ananke_rbs_2_0,bench_workload_end_ns,9609
ananke_rbs_2_0,bench_workload_start_ns,1418
ananke_rbs_2_0,cell_area_um2,5916.24
ananke_rbs_2_0,core_area_um2,17253.4
ananke_rbs_2_0,die_area_um2,18475.8
ananke_rbs_2_0,excepted_endpoints,3378
ananke_rbs_2_0,exceptions,29
ananke_rbs_2_0,hold_slack_ns,0.012629
ananke_rbs_2_0,max_delays_ns,11.9
ananke_rbs_2_0,period_ns,1
ananke_rbs_2_0,power_mw,75.8113
ananke_rbs_2_0,setup_slack_ns,0.032604
ananke_rbs_2_0,synth_cells,32514
ananke_rbs_2_0,timed_endpoints,39448
ananke_rbs_2_0,wire_length_um,354888
ananke_rbs_2_1,bench_cycles,12014
ananke_rbs_2_1,bench_idle_end_ns,2132
ananke_rbs_2_1,bench_idle_start_ns,132
ananke_rbs_2_1,bench_long_latency_beats_per_kcycle,353
ananke_rbs_2_1,bench_return_beats_per_kcycle,1000
ananke_rbs_2_1,bench_row_hit_pct,78
ananke_rbs_2_1,bench_workload_end_ns,9609
ananke_rbs_2_1,bench_workload_start_ns,1418
ananke_rbs_2_1,cell_area_um2,5916.24
ananke_rbs_2_1,core_area_um2,17253.4
ananke_rbs_2_1,die_area_um2,18475.8
ananke_rbs_2_1,excepted_endpoints,3378
ananke_rbs_2_1,exceptions,29
ananke_rbs_2_1,hold_slack_ns,0.01236
ananke_rbs_2_1,max_delays_ns,11.9
ananke_rbs_2_1,period_ns,1
ananke_rbs_2_1,power_mw,75.8171
ananke_rbs_2_1,setup_slack_ns,0.032604
ananke_rbs_2_1,synth_cells,32835
ananke_rbs_2_1,timed_endpoints,39448
ananke_rbs_2_1,wire_length_um,355078
ananke_rbs_3_0,bench_cycles,12270
ananke_rbs_3_0,bench_idle_end_ns,2368
ananke_rbs_3_0,bench_idle_start_ns,146
ananke_rbs_3_0,bench_long_latency_beats_per_kcycle,351
ananke_rbs_3_0,bench_return_beats_per_kcycle,1000
ananke_rbs_3_0,bench_row_hit_pct,78
ananke_rbs_3_0,bench_workload_end_ns,10675
ananke_rbs_3_0,bench_workload_start_ns,1575
ananke_rbs_3_0,cell_area_um2,5727.02
ananke_rbs_3_0,core_area_um2,15447.8
ananke_rbs_3_0,die_area_um2,16628.2
ananke_rbs_3_0,excepted_endpoints,3374
ananke_rbs_3_0,exceptions,29
ananke_rbs_3_0,hold_slack_ns,0.023343
ananke_rbs_3_0,max_delays_ns,12.111
ananke_rbs_3_0,period_ns,1.111
ananke_rbs_3_0,power_mw,64.4563
ananke_rbs_3_0,setup_slack_ns,0.05543
ananke_rbs_3_0,synth_cells,29540
ananke_rbs_3_0,timed_endpoints,40382
ananke_rbs_3_0,wire_length_um,317767
ananke_rbs_3_1,bench_cycles,12270
ananke_rbs_3_1,bench_idle_end_ns,2368
ananke_rbs_3_1,bench_idle_start_ns,146
ananke_rbs_3_1,bench_long_latency_beats_per_kcycle,351
ananke_rbs_3_1,bench_return_beats_per_kcycle,1000
ananke_rbs_3_1,bench_row_hit_pct,78
ananke_rbs_3_1,bench_workload_end_ns,10675
ananke_rbs_3_1,bench_workload_start_ns,1575
ananke_rbs_3_1,cell_area_um2,5727.02
ananke_rbs_3_1,core_area_um2,15447.8
ananke_rbs_3_1,die_area_um2,16628.2
ananke_rbs_3_1,excepted_endpoints,3374
ananke_rbs_3_1,exceptions,29
ananke_rbs_3_1,hold_slack_ns,0.023397
ananke_rbs_3_1,max_delays_ns,12.111
ananke_rbs_3_1,period_ns,1.111
ananke_rbs_3_1,power_mw,64.4631
ananke_rbs_3_1,setup_slack_ns,0.05543
ananke_rbs_3_1,synth_cells,28637
ananke_rbs_3_1,timed_endpoints,40382
ananke_rbs_3_1,wire_length_um,318157
ananke_rbs_4_0,bench_cycles,12270
ananke_rbs_4_0,bench_idle_end_ns,2368
ananke_rbs_4_0,bench_idle_start_ns,146
ananke_rbs_4_0,bench_latency_100ns_beats_per_kcycle,1000
ananke_rbs_4_0,bench_long_latency_beats_per_kcycle,673
ananke_rbs_4_0,bench_return_beats_per_kcycle,1000
ananke_rbs_4_0,bench_row_hit_pct,78
ananke_rbs_4_0,bench_workload_end_ns,10675
ananke_rbs_4_0,bench_workload_start_ns,1575
ananke_rbs_4_0,cell_area_um2,6464.93
ananke_rbs_4_0,core_area_um2,17253.4
ananke_rbs_4_0,die_area_um2,18475.8
ananke_rbs_4_0,excepted_endpoints,3386
ananke_rbs_4_0,exceptions,29
ananke_rbs_4_0,hold_slack_ns,0.021676
ananke_rbs_4_0,max_delays_ns,12.111
ananke_rbs_4_0,period_ns,1.111
ananke_rbs_4_0,power_mw,64.9814
ananke_rbs_4_0,setup_slack_ns,0.0513
ananke_rbs_4_0,synth_cells,31696
ananke_rbs_4_0,timed_endpoints,46675
ananke_rbs_4_0,wire_length_um,353623
ananke_rbs_4_1,bench_cycles,12270
ananke_rbs_4_1,bench_idle_end_ns,2368
ananke_rbs_4_1,bench_idle_start_ns,146
ananke_rbs_4_1,bench_latency_100ns_beats_per_kcycle,1000
ananke_rbs_4_1,bench_long_latency_beats_per_kcycle,673
ananke_rbs_4_1,bench_return_beats_per_kcycle,1000
ananke_rbs_4_1,bench_row_hit_pct,78
ananke_rbs_4_1,bench_workload_end_ns,10675
ananke_rbs_4_1,bench_workload_start_ns,1575
ananke_rbs_4_1,cell_area_um2,6464.93
ananke_rbs_4_1,core_area_um2,17253.4
ananke_rbs_4_1,die_area_um2,18475.8
ananke_rbs_4_1,excepted_endpoints,3386
ananke_rbs_4_1,exceptions,29
ananke_rbs_4_1,hold_slack_ns,0.021734
ananke_rbs_4_1,max_delays_ns,12.111
ananke_rbs_4_1,period_ns,1.111
ananke_rbs_4_1,power_mw,64.986
ananke_rbs_4_1,setup_slack_ns,0.0513
ananke_rbs_4_1,synth_cells,31614
ananke_rbs_4_1,timed_endpoints,46675
ananke_rbs_4_1,wire_length_um,353903

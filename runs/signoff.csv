name,figure,value
easterly_pme,bench_h2t_beats_per_kcycle,1000
easterly_pme,bench_h2t_drain_cycles,519
easterly_pme,bench_pass_latency_cycles,7
easterly_pme,bench_t2h_beats_per_kcycle,1000
easterly_pme,cell_area_um2,13178.3
easterly_pme,core_area_um2,73688.5
easterly_pme,die_area_um2,76086.6
easterly_pme,excepted_endpoints,1664
easterly_pme,exceptions,22
easterly_pme,hold_slack_ns,0.007259
easterly_pme,max_delays_ns,15.889
easterly_pme,period_ns,0.889
easterly_pme,power_mw,123.458
easterly_pme,setup_slack_ns,0.003686
easterly_pme,synth_cells,63494
easterly_pme,timed_endpoints,78193
easterly_pme,wire_length_um,857139
easterly_pme_eco1,bench_h2t_beats_per_kcycle,1000
easterly_pme_eco1,bench_h2t_drain_cycles,519
easterly_pme_eco1,bench_pass_latency_cycles,7
easterly_pme_eco1,bench_t2h_beats_per_kcycle,1000
easterly_pme_eco1,cell_area_um2,12753.7
easterly_pme_eco1,core_area_um2,73688.5
easterly_pme_eco1,die_area_um2,76086.6
easterly_pme_eco1,excepted_endpoints,1664
easterly_pme_eco1,exceptions,22
easterly_pme_eco1,hold_slack_ns,0.003917
easterly_pme_eco1,max_delays_ns,15.941
easterly_pme_eco1,period_ns,0.941
easterly_pme_eco1,power_mw,117.471
easterly_pme_eco1,setup_slack_ns,0.005314
easterly_pme_eco1,synth_cells,63199
easterly_pme_eco1,timed_endpoints,79031
easterly_pme_eco1,wire_length_um,919587
easterly_pme_eco2,bench_h2t_beats_per_kcycle,1000
easterly_pme_eco2,bench_h2t_drain_cycles,519
easterly_pme_eco2,bench_pass_latency_cycles,7
easterly_pme_eco2,bench_t2h_beats_per_kcycle,1000
easterly_pme_eco2,cell_area_um2,12918.5
easterly_pme_eco2,core_area_um2,73688.5
easterly_pme_eco2,die_area_um2,76086.6
easterly_pme_eco2,excepted_endpoints,1664
easterly_pme_eco2,exceptions,22
easterly_pme_eco2,hold_slack_ns,0.0088
easterly_pme_eco2,max_delays_ns,15.941
easterly_pme_eco2,period_ns,0.941
easterly_pme_eco2,power_mw,117.763
easterly_pme_eco2,setup_slack_ns,0.005175
easterly_pme_eco2,synth_cells,63199
easterly_pme_eco2,timed_endpoints,79031
easterly_pme_eco2,wire_length_um,921582
easterly_pme_eco3,bench_h2t_beats_per_kcycle,1000
easterly_pme_eco3,bench_h2t_drain_cycles,519
easterly_pme_eco3,bench_pass_latency_cycles,7
easterly_pme_eco3,bench_t2h_beats_per_kcycle,1000
easterly_pme_eco3,cell_area_um2,12918.5
easterly_pme_eco3,core_area_um2,73688.5
easterly_pme_eco3,die_area_um2,76086.6
easterly_pme_eco3,excepted_endpoints,1664
easterly_pme_eco3,exceptions,22
easterly_pme_eco3,hold_slack_ns,0.008943
easterly_pme_eco3,max_delays_ns,15.941
easterly_pme_eco3,period_ns,0.941
easterly_pme_eco3,power_mw,117.765
easterly_pme_eco3,setup_slack_ns,0.00515
easterly_pme_eco3,synth_cells,63168
easterly_pme_eco3,timed_endpoints,79031
easterly_pme_eco3,wire_length_um,922569

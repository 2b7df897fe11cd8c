name,figure,value
easterly_pme,bench_h2t_beats_per_kcycle,1000
easterly_pme,bench_h2t_drain_cycles,519
easterly_pme,bench_pass_latency_cycles,7
easterly_pme,bench_t2h_beats_per_kcycle,1000
easterly_pme,cell_area_um2,14383.7
easterly_pme,core_area_um2,68052.4
easterly_pme,die_area_um2,70357.2
easterly_pme,excepted_endpoints,1664
easterly_pme,exceptions,22
easterly_pme,hold_slack_ns,-0.036862
easterly_pme,max_delays_ns,15.941
easterly_pme,period_ns,0.941
easterly_pme,power_mw,121.865
easterly_pme,setup_slack_ns,-0.005775
easterly_pme,synth_cells,62439
easterly_pme,timed_endpoints,77687
easterly_pme,wire_length_um,920672

name,figure,value
mme,bench_latency_cycles,12
mme,bench_updates_per_kcycle,1000
mme,cell_area_um2,18177.7
mme,core_area_um2,53728.7
mme,die_area_um2,54795.5
mme,excepted_endpoints,4
mme,exceptions,4
mme,hold_slack_ns,-0.017331
mme,max_delays_ns,1
mme,period_ns,1
mme,power_mw,123.308
mme,setup_slack_ns,-0.08206
mme,synth_cells,84954
mme,timed_endpoints,86540
mme,wire_length_um,931716

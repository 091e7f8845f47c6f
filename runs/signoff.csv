name,figure,value
mme,bench_latency_cycles,12
mme,bench_updates_per_kcycle,1000
mme,cell_area_um2,18315.7
mme,core_area_um2,53728.7
mme,die_area_um2,54795.5
mme,excepted_endpoints,4
mme,exceptions,4
mme,hold_slack_ns,-0.002888
mme,max_delays_ns,1
mme,period_ns,1
mme,power_mw,121.302
mme,setup_slack_ns,0.003327
mme,synth_cells,83793
mme,timed_endpoints,88732
mme,wire_length_um,1.00094e+06

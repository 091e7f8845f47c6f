name,figure,value
mme,bench_latency_cycles,12
mme,bench_updates_per_kcycle,1000
mme,cell_area_um2,18854.1
mme,core_area_um2,53728.7
mme,die_area_um2,54795.5
mme,excepted_endpoints,4
mme,exceptions,3
mme,hold_slack_ns,0.003238
mme,max_delays_ns,1
mme,period_ns,1
mme,power_mw,122.912
mme,setup_slack_ns,-0.020274
mme,synth_cells,84224
mme,timed_endpoints,110074
mme,wire_length_um,1.0505e+06
mme_eco,bench_latency_cycles,12
mme_eco,bench_updates_per_kcycle,1000
mme_eco,cell_area_um2,18897.4
mme_eco,core_area_um2,53728.7
mme_eco,die_area_um2,54795.5
mme_eco,excepted_endpoints,4
mme_eco,exceptions,3
mme_eco,hold_slack_ns,-0.027212
mme_eco,max_delays_ns,1
mme_eco,period_ns,1
mme_eco,power_mw,123.052
mme_eco,setup_slack_ns,-0.267899
mme_eco,synth_cells,84368
mme_eco,timed_endpoints,110154
mme_eco,wire_length_um,1.07475e+06

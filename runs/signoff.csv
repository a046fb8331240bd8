name,figure,value
bwc,bench_fill_interval_cycles,4
bwc,bench_fill_lanes,16
bwc,bench_hit_interval_cycles,2
bwc,bench_hit_latency_cycles,6
bwc,cell_area_um2,15281.7
bwc,core_area_um2,46970.5
bwc,die_area_um2,47973.1
bwc,excepted_endpoints,0
bwc,exceptions,1
bwc,fill_interval_excess_cycles,0
bwc,hit_latency_spread_cycles,0
bwc,hold_slack_ns,0.001814
bwc,period_ns,1.05
bwc,power_mw,102.506
bwc,setup_slack_ns,0.022179
bwc,synth_cells,88155
bwc,timed_endpoints,87161
bwc,wire_length_um,1.19467e+06
bwc_eco,bench_fill_interval_cycles,4
bwc_eco,bench_fill_lanes,16
bwc_eco,bench_hit_interval_cycles,2
bwc_eco,bench_hit_latency_cycles,6
bwc_eco,cell_area_um2,15281.7
bwc_eco,core_area_um2,46970.5
bwc_eco,die_area_um2,47973.1
bwc_eco,eco_touched_pct,0.77474
bwc_eco,excepted_endpoints,0
bwc_eco,exceptions,1
bwc_eco,fill_interval_excess_cycles,0
bwc_eco,hit_latency_spread_cycles,0
bwc_eco,hold_slack_ns,0.001814
bwc_eco,period_ns,1.01725
bwc_eco,power_mw,104.731
bwc_eco,setup_slack_ns,0.010917
bwc_eco,synth_cells,112683
bwc_eco,timed_endpoints,87161
bwc_eco,wire_length_um,1.19467e+06

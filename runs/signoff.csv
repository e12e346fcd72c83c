name,figure,value
cormorant_trm,bench_cpl_latency_cycles,8
cormorant_trm,bench_cpl_rate_pct,100
cormorant_trm,bench_ordered_rate_pct,69.4
cormorant_trm,cell_area_um2,11893.3
cormorant_trm,core_area_um2,33609.9
cormorant_trm,die_area_um2,34406.5
cormorant_trm,excepted_endpoints,1662
cormorant_trm,exceptions,34
cormorant_trm,hold_slack_ns,0.004068
cormorant_trm,max_delays_ns,1
cormorant_trm,period_ns,1
cormorant_trm,power_mw,132.581
cormorant_trm,setup_slack_ns,0.032379
cormorant_trm,synth_cells,54511
cormorant_trm,timed_endpoints,141303
cormorant_trm,wire_length_um,560479
cormorant_trm_metal,bench_cpl_latency_cycles,8
cormorant_trm_metal,bench_cpl_rate_pct,100
cormorant_trm_metal,bench_ordered_rate_pct,69.4
cormorant_trm_metal,cell_area_um2,11893.3
cormorant_trm_metal,core_area_um2,33609.9
cormorant_trm_metal,die_area_um2,34406.5
cormorant_trm_metal,excepted_endpoints,1662
cormorant_trm_metal,exceptions,34
cormorant_trm_metal,hold_slack_ns,0.006507
cormorant_trm_metal,max_delays_ns,1
cormorant_trm_metal,period_ns,1
cormorant_trm_metal,power_mw,132.581
cormorant_trm_metal,setup_slack_ns,0.032362
cormorant_trm_metal,synth_cells,54511
cormorant_trm_metal,timed_endpoints,141303
cormorant_trm_metal,wire_length_um,560485

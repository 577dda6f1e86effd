name,figure,value
samtsel_ccr,bench_event_latency_cycles,14
samtsel_ccr,bench_update_rate_mps,425.2
samtsel_ccr,bench_workload_end_ns,11991.7
samtsel_ccr,bench_workload_start_ns,4938
samtsel_ccr,cell_area_um2,7720.18
samtsel_ccr,core_area_um2,29832.1
samtsel_ccr,die_area_um2,30590.9
samtsel_ccr,excepted_endpoints,3378
samtsel_ccr,exceptions,8
samtsel_ccr,hold_slack_ns,0.007053
samtsel_ccr,max_delays_ns,1.176
samtsel_ccr,period_ns,1.176
samtsel_ccr,power_mw,63.5657
samtsel_ccr,setup_slack_ns,0.015329
samtsel_ccr,synth_cells,45686
samtsel_ccr,timed_endpoints,34341
samtsel_ccr,wire_length_um,527772
samtsel_ccr_eco,bench_event_latency_cycles,14
samtsel_ccr_eco,bench_update_rate_mps,425.2
samtsel_ccr_eco,bench_workload_end_ns,11991.7
samtsel_ccr_eco,bench_workload_start_ns,4938
samtsel_ccr_eco,cell_area_um2,7486.6
samtsel_ccr_eco,core_area_um2,29832.1
samtsel_ccr_eco,die_area_um2,30590.9
samtsel_ccr_eco,excepted_endpoints,3360
samtsel_ccr_eco,exceptions,8
samtsel_ccr_eco,hold_slack_ns,0.007762
samtsel_ccr_eco,max_delays_ns,1.176
samtsel_ccr_eco,period_ns,1.176
samtsel_ccr_eco,power_mw,62.2528
samtsel_ccr_eco,setup_slack_ns,0.012985
samtsel_ccr_eco,synth_cells,45010
samtsel_ccr_eco,timed_endpoints,33667
samtsel_ccr_eco,wire_length_um,515555

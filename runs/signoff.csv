name,figure,value
pxa_slice,bench_batch_grants_per_cycle,2.886
pxa_slice,bench_grants_per_cycle,3.961
pxa_slice,bench_idle_end_ns,4664
pxa_slice,bench_idle_start_ns,4164
pxa_slice,bench_uncontended_latency_cycles,9
pxa_slice,bench_virus_end_ns,2616
pxa_slice,bench_virus_start_ns,960
pxa_slice,bench_window_end_ns,3085
pxa_slice,bench_window_start_ns,353
pxa_slice,cell_area_um2,3268.78
pxa_slice,core_area_um2,5222.59
pxa_slice,die_area_um2,5539.07
pxa_slice,excepted_endpoints,0
pxa_slice,exceptions,1
pxa_slice,hold_slack_ns,0.015864
pxa_slice,period_ns,1
pxa_slice,power_mw,4.98518
pxa_slice,setup_slack_ns,0.041457
pxa_slice,synth_cells,25043
pxa_slice,timed_endpoints,17462
pxa_slice,wire_length_um,162846
shortwing_pxa,bench_batch_grants_per_cycle,2.886
shortwing_pxa,bench_grants_per_cycle,3.961
shortwing_pxa,bench_idle_end_ns,4664
shortwing_pxa,bench_idle_start_ns,4164
shortwing_pxa,bench_uncontended_latency_cycles,9
shortwing_pxa,bench_virus_end_ns,2616
shortwing_pxa,bench_virus_start_ns,960
shortwing_pxa,bench_window_end_ns,3085
shortwing_pxa,bench_window_start_ns,353
shortwing_pxa,cell_area_um2,7919.26
shortwing_pxa,core_area_um2,94156.9
shortwing_pxa,die_area_um2,95487.2
shortwing_pxa,excepted_endpoints,1854
shortwing_pxa,exceptions,24
shortwing_pxa,hold_slack_ns,0.00338
shortwing_pxa,max_delays_ns,1
shortwing_pxa,period_ns,1
shortwing_pxa,power_mw,65.2004
shortwing_pxa,setup_slack_ns,0.025171
shortwing_pxa,synth_cells,36220
shortwing_pxa,timed_endpoints,120363
shortwing_pxa,wire_length_um,861152

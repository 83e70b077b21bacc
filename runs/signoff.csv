name,figure,value
fps-func,bench_dispatch_per_kcycle,4000
fps-func,bench_issue_per_kcycle,4000
fps-func,bench_promote_latency_max,3
fps-func,bench_promote_per_kcycle,4000
fps-func,bench_workload_end_ns,3305
fps-func,bench_workload_start_ns,481
fps-func,cell_area_um2,13024
fps-func,core_area_um2,26685.3
fps-func,die_area_um2,28144.5
fps-func,excepted_endpoints,12532
fps-func,exceptions,21
fps-func,hold_slack_ns,0.007019
fps-func,max_delays_ns,1.176
fps-func,period_ns,1.176
fps-func,power_mw,66.1042
fps-func,setup_slack_ns,0.024331
fps-func,synth_cells,85406
fps-func,timed_endpoints,67944
fps-func,wire_length_um,823991

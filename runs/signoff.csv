name,figure,value
fps-func,bench_dispatch_per_kcycle,4000
fps-func,bench_issue_per_kcycle,4000
fps-func,bench_picks_four_chains,3000
fps-func,bench_picks_late_fmas,5002
fps-func,bench_picks_late_loads,8257
fps-func,bench_picks_missed_loads,8309
fps-func,bench_picks_one_chain,750
fps-func,bench_picks_slow_data,8351
fps-func,bench_promote_latency_max,3
fps-func,bench_promote_per_kcycle,4000
fps-func,bench_workload_end_ns,3305
fps-func,bench_workload_start_ns,481
fps-func,cell_area_um2,18122.5
fps-func,core_area_um2,26685.3
fps-func,die_area_um2,28144.5
fps-func,excepted_endpoints,17860
fps-func,exceptions,21
fps-func,hold_slack_ns,0.006388
fps-func,max_delays_ns,1.176
fps-func,period_ns,1.176
fps-func,power_mw,75.9806
fps-func,setup_slack_ns,0.009971
fps-func,synth_cells,112902
fps-func,timed_endpoints,96784
fps-func,wire_length_um,1.06137e+06
fps_eco1-func,bench_dispatch_per_kcycle,4000
fps_eco1-func,bench_issue_per_kcycle,4000
fps_eco1-func,bench_promote_latency_max,3
fps_eco1-func,bench_promote_per_kcycle,4000
fps_eco1-func,bench_workload_end_ns,3305
fps_eco1-func,bench_workload_start_ns,481
fps_eco1-func,cell_area_um2,13188.2
fps_eco1-func,core_area_um2,26685.3
fps_eco1-func,die_area_um2,28144.5
fps_eco1-func,excepted_endpoints,12521
fps_eco1-func,exceptions,21
fps_eco1-func,hold_slack_ns,0.006951
fps_eco1-func,max_delays_ns,1.176
fps_eco1-func,period_ns,1.176
fps_eco1-func,power_mw,66.2501
fps_eco1-func,setup_slack_ns,0.028855
fps_eco1-func,synth_cells,83797
fps_eco1-func,timed_endpoints,67944
fps_eco1-func,wire_length_um,833989

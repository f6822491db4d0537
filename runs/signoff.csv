name,figure,value
isq,bench_dependent_issue_gap,1
isq,bench_issue_rate,4
isq,bench_mean_in_flight_per_queue,12.25
isq,bench_steady_from_ns,236.9
isq,bench_steady_to_ns,3626.2
isq,bench_uop_to_issue_cycles,6
isq,cell_area_um2,9190.87
isq,core_area_um2,17847.7
isq,die_area_um2,18561.5
isq,excepted_endpoints,5648
isq,exceptions,8
isq,hold_slack_ns,0.011108
isq,max_delays_ns,11.111
isq,period_ns,1.111
isq,power_mw,95.8078
isq,setup_slack_ns,0.114681
isq,synth_cells,50167
isq,timed_endpoints,41756
isq,wire_length_um,498103

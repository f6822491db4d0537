name,figure,value
isq,bench_dependent_issue_gap,1
isq,bench_issue_rate,4
isq,bench_mean_in_flight_per_queue,12.25
isq,bench_steady_from_ns,236.9
isq,bench_steady_to_ns,3626.2
isq,bench_uop_to_issue_cycles,6
isq,cell_area_um2,8978.52
isq,core_area_um2,17847.7
isq,die_area_um2,18561.5
isq,excepted_endpoints,5648
isq,exceptions,8
isq,hold_slack_ns,0.003157
isq,max_delays_ns,11.111
isq,period_ns,1.111
isq,power_mw,79.565
isq,setup_slack_ns,0.117333
isq,synth_cells,50407
isq,timed_endpoints,41756
isq,wire_length_um,489354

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
isq_1g,bench_dependent_issue_gap,1
isq_1g,bench_issue_rate,4
isq_1g,bench_mean_in_flight_per_queue,12.25
isq_1g,bench_steady_from_ns,213
isq_1g,bench_steady_to_ns,3261
isq_1g,bench_uop_to_issue_cycles,6
isq_1g,cell_area_um2,9026.3
isq_1g,core_area_um2,17847.7
isq_1g,die_area_um2,18561.5
isq_1g,excepted_endpoints,5662
isq_1g,exceptions,8
isq_1g,hold_slack_ns,0.001143
isq_1g,max_delays_ns,11
isq_1g,period_ns,1
isq_1g,power_mw,85.9528
isq_1g,setup_slack_ns,0.113431
isq_1g,synth_cells,51793
isq_1g,timed_endpoints,42021
isq_1g,wire_length_um,502511
isq_dense,bench_dependent_issue_gap,1
isq_dense,bench_issue_rate,4
isq_dense,bench_mean_in_flight_per_queue,12.25
isq_dense,bench_steady_from_ns,236.9
isq_dense,bench_steady_to_ns,3626.2
isq_dense,bench_uop_to_issue_cycles,6
isq_dense,cell_area_um2,8832.8
isq_dense,core_area_um2,15638.8
isq_dense,die_area_um2,16308.9
isq_dense,excepted_endpoints,5660
isq_dense,exceptions,8
isq_dense,hold_slack_ns,0.000618
isq_dense,max_delays_ns,11.111
isq_dense,period_ns,1.111
isq_dense,power_mw,79.0826
isq_dense,setup_slack_ns,0.15054
isq_dense,synth_cells,50919
isq_dense,timed_endpoints,42020
isq_dense,wire_length_um,474053
isq_eco1,bench_dependent_issue_gap,1
isq_eco1,bench_issue_rate,4
isq_eco1,bench_mean_in_flight_per_queue,12.25
isq_eco1,bench_steady_from_ns,236.9
isq_eco1,bench_steady_to_ns,3626.2
isq_eco1,bench_uop_to_issue_cycles,6
isq_eco1,cell_area_um2,9052.3
isq_eco1,core_area_um2,17847.7
isq_eco1,die_area_um2,18561.5
isq_eco1,excepted_endpoints,5660
isq_eco1,exceptions,8
isq_eco1,hold_slack_ns,0.001138
isq_eco1,max_delays_ns,11.111
isq_eco1,period_ns,1.111
isq_eco1,power_mw,79.6681
isq_eco1,setup_slack_ns,0.113691
isq_eco1,synth_cells,50919
isq_eco1,timed_endpoints,42020
isq_eco1,wire_length_um,502172
isq_eco2,bench_dependent_issue_gap,1
isq_eco2,bench_issue_rate,4
isq_eco2,bench_mean_in_flight_per_queue,12.25
isq_eco2,bench_steady_from_ns,236.9
isq_eco2,bench_steady_to_ns,3626.2
isq_eco2,bench_uop_to_issue_cycles,6
isq_eco2,cell_area_um2,9052.3
isq_eco2,core_area_um2,17847.7
isq_eco2,die_area_um2,18561.5
isq_eco2,excepted_endpoints,5660
isq_eco2,exceptions,8
isq_eco2,hold_slack_ns,0.001519
isq_eco2,max_delays_ns,11.111
isq_eco2,period_ns,1.111
isq_eco2,power_mw,79.6485
isq_eco2,setup_slack_ns,0.114134
isq_eco2,synth_cells,50919
isq_eco2,timed_endpoints,42020
isq_eco2,wire_length_um,502172
isq_eco3,bench_dependent_issue_gap,1
isq_eco3,bench_issue_rate,4
isq_eco3,bench_mean_in_flight_per_queue,12.25
isq_eco3,bench_steady_from_ns,236.9
isq_eco3,bench_steady_to_ns,3626.2
isq_eco3,bench_uop_to_issue_cycles,6
isq_eco3,cell_area_um2,9064.33
isq_eco3,core_area_um2,17847.7
isq_eco3,die_area_um2,18561.5
isq_eco3,excepted_endpoints,5652
isq_eco3,exceptions,8
isq_eco3,hold_slack_ns,0.001261
isq_eco3,max_delays_ns,11.111
isq_eco3,period_ns,1.111
isq_eco3,power_mw,79.6393
isq_eco3,setup_slack_ns,0.094875
isq_eco3,synth_cells,50794
isq_eco3,timed_endpoints,42003
isq_eco3,wire_length_um,502264
isq_eco4,bench_dependent_issue_gap,1
isq_eco4,bench_issue_rate,4
isq_eco4,bench_mean_in_flight_per_queue,12.25
isq_eco4,bench_steady_from_ns,236.9
isq_eco4,bench_steady_to_ns,3626.2
isq_eco4,bench_uop_to_issue_cycles,6
isq_eco4,cell_area_um2,9076.53
isq_eco4,core_area_um2,17847.7
isq_eco4,die_area_um2,18561.5
isq_eco4,excepted_endpoints,5658
isq_eco4,exceptions,8
isq_eco4,hold_slack_ns,0.001437
isq_eco4,max_delays_ns,11.111
isq_eco4,period_ns,1.111
isq_eco4,power_mw,79.6489
isq_eco4,setup_slack_ns,0.116593
isq_eco4,synth_cells,51187
isq_eco4,timed_endpoints,42004
isq_eco4,wire_length_um,504286

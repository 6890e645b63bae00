name,figure,value
stroker,bench_arcs_tests_per_cycle,0.6367
stroker,bench_contexts,24
stroker,bench_cycles,25553
stroker,bench_empty_issue_cycles,599
stroker,bench_tests_per_cycle,0.8325
stroker,bench_traffic_end_ns,175255
stroker,bench_traffic_start_ns,862.6
stroker,cell_area_um2,2.17093e+06
stroker,core_area_um2,7.18891e+06
stroker,die_area_um2,7.35453e+06
stroker,excepted_endpoints,2504
stroker,exceptions,14
stroker,hold_slack_ns,0.063084
stroker,max_delays_ns,7.14
stroker,period_ns,7.14
stroker,power_mw,210.489
stroker,setup_slack_ns,0.134381
stroker,synth_cells,89591
stroker,throughput_ratio,0.97125
stroker,timed_endpoints,75101
stroker,wire_length_um,8.28907e+06
stroker-b,bench_arcs_tests_per_cycle,0.6367
stroker-b,bench_contexts,24
stroker-b,bench_cycles,107597
stroker-b,bench_empty_issue_cycles,34635
stroker-b,bench_tests_per_cycle,0.5317
stroker-b,bench_traffic_end_ns,761049
stroker-b,bench_traffic_start_ns,862.6
stroker-b,cell_area_um2,2.1735e+06
stroker-b,core_area_um2,7.18891e+06
stroker-b,die_area_um2,7.35453e+06
stroker-b,excepted_endpoints,2514
stroker-b,exceptions,14
stroker-b,hold_slack_ns,0.063189
stroker-b,max_delays_ns,7.14
stroker-b,period_ns,7.14
stroker-b,power_mw,147.86
stroker-b,setup_slack_ns,0.13438
stroker-b,synth_cells,89914
stroker-b,throughput_ratio,0.620317
stroker-b,timed_endpoints,75191
stroker-b,wire_length_um,8.34255e+06
stroker-c,bench_arcs_tests_per_cycle,0.8397
stroker-c,bench_contexts,24
stroker-c,bench_cycles,747401
stroker-c,bench_empty_issue_cycles,1577
stroker-c,bench_multi_run_pieces,626
stroker-c,bench_tests_per_cycle,0.8339
stroker-c,bench_traffic_end_ns,1.94323e+06
stroker-c,bench_traffic_start_ns,1.4584e+06
stroker-c,cell_area_um2,2.24498e+06
stroker-c,core_area_um2,7.18891e+06
stroker-c,die_area_um2,7.35453e+06
stroker-c,excepted_endpoints,2484
stroker-c,exceptions,14
stroker-c,hold_slack_ns,0.077821
stroker-c,max_delays_ns,7.14
stroker-c,period_ns,7.14
stroker-c,power_mw,212.809
stroker-c,setup_slack_ns,0.111569
stroker-c,synth_cells,91909
stroker-c,throughput_ratio,0.972883
stroker-c,timed_endpoints,79239
stroker-c,wire_length_um,8.80009e+06
stroker-d,bench_arcs_tests_per_cycle,0.8397
stroker-d,bench_contexts,24
stroker-d,bench_cycles,747401
stroker-d,bench_empty_issue_cycles,1577
stroker-d,bench_multi_run_pieces,626
stroker-d,bench_tests_per_cycle,0.8339
stroker-d,bench_traffic_end_ns,1.94323e+06
stroker-d,bench_traffic_start_ns,1.4584e+06
stroker-d,cell_area_um2,2.17595e+06
stroker-d,core_area_um2,5.6021e+06
stroker-d,die_area_um2,5.74841e+06
stroker-d,excepted_endpoints,2470
stroker-d,exceptions,14
stroker-d,hold_slack_ns,0.018324
stroker-d,max_delays_ns,7.14
stroker-d,period_ns,7.14
stroker-d,power_mw,195.651
stroker-d,setup_slack_ns,0.169542
stroker-d,synth_cells,91909
stroker-d,throughput_ratio,0.972883
stroker-d,timed_endpoints,78333
stroker-d,wire_length_um,7.41727e+06

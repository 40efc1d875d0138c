name,figure,value
fennel_ldq,bench_issue_per_kcycle,2999
fennel_ldq,bench_wakeup_cycles,6
fennel_ldq,bench_workload_end_ns,13996
fennel_ldq,bench_workload_start_ns,3996
fennel_ldq,cell_area_um2,10339
fennel_ldq,core_area_um2,21723
fennel_ldq,die_area_um2,22404.2
fennel_ldq,excepted_endpoints,1488
fennel_ldq,exceptions,22
fennel_ldq,hold_slack_ns,0.0054
fennel_ldq,max_delays_ns,1.25
fennel_ldq,period_ns,1.25
fennel_ldq,power_mw,42.9836
fennel_ldq,setup_slack_ns,0.014776
fennel_ldq,synth_cells,54616
fennel_ldq,timed_endpoints,83482
fennel_ldq,wire_length_um,800081
fennel_ldq-eco,bench_issue_per_kcycle,3000
fennel_ldq-eco,bench_wakeup_cycles,6
fennel_ldq-eco,bench_workload_end_ns,13996
fennel_ldq-eco,bench_workload_start_ns,3996
fennel_ldq-eco,cell_area_um2,10300.5
fennel_ldq-eco,core_area_um2,21723
fennel_ldq-eco,die_area_um2,22404.2
fennel_ldq-eco,excepted_endpoints,1500
fennel_ldq-eco,exceptions,22
fennel_ldq-eco,hold_slack_ns,0.005031
fennel_ldq-eco,max_delays_ns,1.25
fennel_ldq-eco,period_ns,1.25
fennel_ldq-eco,power_mw,43.0779
fennel_ldq-eco,setup_slack_ns,0.014465
fennel_ldq-eco,synth_cells,54187
fennel_ldq-eco,timed_endpoints,83394
fennel_ldq-eco,wire_length_um,793607

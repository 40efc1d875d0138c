name,figure,value
fennel_ldq,bench_issue_per_kcycle,3000
fennel_ldq,bench_wakeup_cycles,6
fennel_ldq,bench_workload_end_ns,13996
fennel_ldq,bench_workload_start_ns,3996
fennel_ldq,cell_area_um2,10274.2
fennel_ldq,core_area_um2,21723
fennel_ldq,die_area_um2,22404.2
fennel_ldq,excepted_endpoints,1500
fennel_ldq,exceptions,22
fennel_ldq,hold_slack_ns,0.0051
fennel_ldq,max_delays_ns,1.25
fennel_ldq,period_ns,1.25
fennel_ldq,power_mw,43.0508
fennel_ldq,setup_slack_ns,0.014443
fennel_ldq,synth_cells,54059
fennel_ldq,timed_endpoints,49743
fennel_ldq,wire_length_um,792824

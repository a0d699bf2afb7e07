name,figure,value
moura_pse,bench_magnify_excess_stalls,0
moura_pse,bench_multistrip_cycles,4805
moura_pse,bench_multistrip_first_strip_wait,1036
moura_pse,bench_multistrip_groups,4672
moura_pse,bench_multistrip_groups_per_cycle,0.9723
moura_pse,bench_multistrip_other_excess_stalls,0
moura_pse,bench_multistrip_strip_start_stalls,0
moura_pse,bench_multistrip_strips,4
moura_pse,bench_stripes_cycles,2518
moura_pse,bench_stripes_first_strip_wait,1036
moura_pse,bench_stripes_groups,2448
moura_pse,bench_stripes_groups_per_cycle,0.9722
moura_pse,bench_stripes_other_excess_stalls,0
moura_pse,bench_stripes_strip_start_stalls,0
moura_pse,bench_stripes_strips,2
moura_pse,bench_workload_crossings,47
moura_pse,bench_workload_cycles,4127
moura_pse,bench_workload_excess_stalls,0
moura_pse,bench_workload_groups,4032
moura_pse,cell_area_um2,878509
moura_pse,core_area_um2,2.41468e+06
moura_pse,die_area_um2,2.5046e+06
moura_pse,excepted_endpoints,6540
moura_pse,exceptions,12
moura_pse,groups_per_cycle,0.976981
moura_pse,hold_slack_ns,0.046935
moura_pse,max_delays_ns,58.51
moura_pse,period_ns,8.51
moura_pse,power_mw,35.2715
moura_pse,setup_slack_ns,0.094156
moura_pse,synth_cells,35742
moura_pse,throughput_margin,1.03392
moura_pse,timed_endpoints,34304
moura_pse,wire_length_um,2.37403e+06
moura_pse-125,bench_magnify_excess_stalls,0
moura_pse-125,bench_multistrip_cycles,4805
moura_pse-125,bench_multistrip_first_strip_wait,1036
moura_pse-125,bench_multistrip_groups,4672
moura_pse-125,bench_multistrip_groups_per_cycle,0.9723
moura_pse-125,bench_multistrip_other_excess_stalls,0
moura_pse-125,bench_multistrip_strip_start_stalls,0
moura_pse-125,bench_multistrip_strips,4
moura_pse-125,bench_stripes_cycles,2518
moura_pse-125,bench_stripes_first_strip_wait,1036
moura_pse-125,bench_stripes_groups,2448
moura_pse-125,bench_stripes_groups_per_cycle,0.9722
moura_pse-125,bench_stripes_other_excess_stalls,0
moura_pse-125,bench_stripes_strip_start_stalls,0
moura_pse-125,bench_stripes_strips,2
moura_pse-125,bench_workload_crossings,47
moura_pse-125,bench_workload_cycles,4127
moura_pse-125,bench_workload_excess_stalls,0
moura_pse-125,bench_workload_groups,4032
moura_pse-125,cell_area_um2,794266
moura_pse-125,core_area_um2,2.41468e+06
moura_pse-125,die_area_um2,2.5046e+06
moura_pse-125,excepted_endpoints,20912
moura_pse-125,exceptions,12
moura_pse-125,groups_per_cycle,0.976981
moura_pse-125,groups_per_us,122.123
moura_pse-125,hold_slack_ns,0.026096
moura_pse-125,max_delays_ns,58
moura_pse-125,period_ns,8
moura_pse-125,power_mw,28.9091
moura_pse-125,setup_slack_ns,0.240276
moura_pse-125,synth_cells,35742
moura_pse-125,throughput_margin,1.03392
moura_pse-125,timed_endpoints,41792
moura_pse-125,wire_length_um,2.37121e+06
moura_pse-1v2,bench_magnify_excess_stalls,0
moura_pse-1v2,bench_multistrip_cycles,4805
moura_pse-1v2,bench_multistrip_first_strip_wait,1036
moura_pse-1v2,bench_multistrip_groups,4672
moura_pse-1v2,bench_multistrip_groups_per_cycle,0.9723
moura_pse-1v2,bench_multistrip_other_excess_stalls,0
moura_pse-1v2,bench_multistrip_strip_start_stalls,0
moura_pse-1v2,bench_multistrip_strips,4
moura_pse-1v2,bench_stripes_cycles,2518
moura_pse-1v2,bench_stripes_first_strip_wait,1036
moura_pse-1v2,bench_stripes_groups,2448
moura_pse-1v2,bench_stripes_groups_per_cycle,0.9722
moura_pse-1v2,bench_stripes_other_excess_stalls,0
moura_pse-1v2,bench_stripes_strip_start_stalls,0
moura_pse-1v2,bench_stripes_strips,2
moura_pse-1v2,bench_workload_crossings,47
moura_pse-1v2,bench_workload_cycles,4127
moura_pse-1v2,bench_workload_excess_stalls,0
moura_pse-1v2,bench_workload_groups,4032
moura_pse-1v2,cell_area_um2,788273
moura_pse-1v2,core_area_um2,2.41468e+06
moura_pse-1v2,die_area_um2,2.5046e+06
moura_pse-1v2,excepted_endpoints,20908
moura_pse-1v2,exceptions,12
moura_pse-1v2,groups_per_cycle,0.976981
moura_pse-1v2,hold_slack_ns,0.06436
moura_pse-1v2,max_delays_ns,58.51
moura_pse-1v2,period_ns,8.51
moura_pse-1v2,power_mw,27.5765
moura_pse-1v2,setup_slack_ns,0.231637
moura_pse-1v2,synth_cells,35742
moura_pse-1v2,throughput_margin,1.03392
moura_pse-1v2,timed_endpoints,41786
moura_pse-1v2,wire_length_um,2.36523e+06
moura_pse-3v0,bench_magnify_excess_stalls,0
moura_pse-3v0,bench_multistrip_cycles,5839
moura_pse-3v0,bench_multistrip_first_strip_wait,1036
moura_pse-3v0,bench_multistrip_groups,4672
moura_pse-3v0,bench_multistrip_groups_per_cycle,0.8001
moura_pse-3v0,bench_multistrip_other_excess_stalls,0
moura_pse-3v0,bench_multistrip_strip_start_stalls,1030
moura_pse-3v0,bench_multistrip_strips,4
moura_pse-3v0,bench_stripes_cycles,2518
moura_pse-3v0,bench_stripes_first_strip_wait,1036
moura_pse-3v0,bench_stripes_groups,2448
moura_pse-3v0,bench_stripes_groups_per_cycle,0.9722
moura_pse-3v0,bench_stripes_other_excess_stalls,0
moura_pse-3v0,bench_stripes_strip_start_stalls,0
moura_pse-3v0,bench_stripes_strips,2
moura_pse-3v0,bench_workload_crossings,47
moura_pse-3v0,bench_workload_cycles,4127
moura_pse-3v0,bench_workload_excess_stalls,0
moura_pse-3v0,bench_workload_groups,4032
moura_pse-3v0,cell_area_um2,786292
moura_pse-3v0,core_area_um2,1.92604e+06
moura_pse-3v0,die_area_um2,2.00648e+06
moura_pse-3v0,excepted_endpoints,20860
moura_pse-3v0,exceptions,12
moura_pse-3v0,groups_per_cycle,0.976981
moura_pse-3v0,groups_per_us,122.123
moura_pse-3v0,hold_slack_ns,0.047856
moura_pse-3v0,max_delays_ns,58
moura_pse-3v0,period_ns,8
moura_pse-3v0,power_mw,28.5014
moura_pse-3v0,setup_slack_ns,0.181982
moura_pse-3v0,synth_cells,35682
moura_pse-3v0,throughput_margin,1.03392
moura_pse-3v0,timed_endpoints,41714
moura_pse-3v0,wire_length_um,2.24573e+06
moura_pse-3v1,bench_magnify_excess_stalls,0
moura_pse-3v1,bench_multistrip_cycles,5839
moura_pse-3v1,bench_multistrip_first_strip_wait,1036
moura_pse-3v1,bench_multistrip_groups,4672
moura_pse-3v1,bench_multistrip_groups_per_cycle,0.8001
moura_pse-3v1,bench_multistrip_other_excess_stalls,0
moura_pse-3v1,bench_multistrip_strip_start_stalls,1030
moura_pse-3v1,bench_multistrip_strips,4
moura_pse-3v1,bench_stripes_cycles,2518
moura_pse-3v1,bench_stripes_first_strip_wait,1036
moura_pse-3v1,bench_stripes_groups,2448
moura_pse-3v1,bench_stripes_groups_per_cycle,0.9722
moura_pse-3v1,bench_stripes_other_excess_stalls,0
moura_pse-3v1,bench_stripes_strip_start_stalls,0
moura_pse-3v1,bench_stripes_strips,2
moura_pse-3v1,bench_workload_crossings,47
moura_pse-3v1,bench_workload_cycles,4127
moura_pse-3v1,bench_workload_excess_stalls,0
moura_pse-3v1,bench_workload_groups,4032
moura_pse-3v1,cell_area_um2,792358
moura_pse-3v1,core_area_um2,1.92604e+06
moura_pse-3v1,die_area_um2,2.00648e+06
moura_pse-3v1,excepted_endpoints,21038
moura_pse-3v1,exceptions,12
moura_pse-3v1,groups_per_cycle,0.976981
moura_pse-3v1,groups_per_us,122.123
moura_pse-3v1,hold_slack_ns,0.049774
moura_pse-3v1,max_delays_ns,58
moura_pse-3v1,period_ns,8
moura_pse-3v1,power_mw,28.7495
moura_pse-3v1,setup_slack_ns,0.159379
moura_pse-3v1,synth_cells,35910
moura_pse-3v1,throughput_margin,1.03392
moura_pse-3v1,timed_endpoints,42035
moura_pse-3v1,wire_length_um,2.2612e+06
moura_pse-eco1,bench_magnify_excess_stalls,0
moura_pse-eco1,bench_multistrip_cycles,4805
moura_pse-eco1,bench_multistrip_first_strip_wait,1036
moura_pse-eco1,bench_multistrip_groups,4672
moura_pse-eco1,bench_multistrip_groups_per_cycle,0.9723
moura_pse-eco1,bench_multistrip_other_excess_stalls,0
moura_pse-eco1,bench_multistrip_strip_start_stalls,0
moura_pse-eco1,bench_multistrip_strips,4
moura_pse-eco1,bench_stripes_cycles,2518
moura_pse-eco1,bench_stripes_first_strip_wait,1036
moura_pse-eco1,bench_stripes_groups,2448
moura_pse-eco1,bench_stripes_groups_per_cycle,0.9722
moura_pse-eco1,bench_stripes_other_excess_stalls,0
moura_pse-eco1,bench_stripes_strip_start_stalls,0
moura_pse-eco1,bench_stripes_strips,2
moura_pse-eco1,bench_workload_crossings,47
moura_pse-eco1,bench_workload_cycles,4127
moura_pse-eco1,bench_workload_excess_stalls,0
moura_pse-eco1,bench_workload_groups,4032
moura_pse-eco1,cell_area_um2,880721
moura_pse-eco1,core_area_um2,2.41468e+06
moura_pse-eco1,die_area_um2,2.5046e+06
moura_pse-eco1,excepted_endpoints,20598
moura_pse-eco1,exceptions,12
moura_pse-eco1,groups_per_cycle,0.976981
moura_pse-eco1,hold_slack_ns,0.045581
moura_pse-eco1,max_delays_ns,58.51
moura_pse-eco1,period_ns,8.51
moura_pse-eco1,power_mw,35.2863
moura_pse-eco1,setup_slack_ns,0.077346
moura_pse-eco1,synth_cells,49366
moura_pse-eco1,throughput_margin,1.03392
moura_pse-eco1,timed_endpoints,41333
moura_pse-eco1,wire_length_um,2.40251e+06
moura_pse-eco2,bench_magnify_excess_stalls,0
moura_pse-eco2,bench_multistrip_cycles,5839
moura_pse-eco2,bench_multistrip_first_strip_wait,1036
moura_pse-eco2,bench_multistrip_groups,4672
moura_pse-eco2,bench_multistrip_groups_per_cycle,0.8001
moura_pse-eco2,bench_multistrip_other_excess_stalls,0
moura_pse-eco2,bench_multistrip_strip_start_stalls,1030
moura_pse-eco2,bench_multistrip_strips,4
moura_pse-eco2,bench_stripes_cycles,2518
moura_pse-eco2,bench_stripes_first_strip_wait,1036
moura_pse-eco2,bench_stripes_groups,2448
moura_pse-eco2,bench_stripes_groups_per_cycle,0.9722
moura_pse-eco2,bench_stripes_other_excess_stalls,0
moura_pse-eco2,bench_stripes_strip_start_stalls,0
moura_pse-eco2,bench_stripes_strips,2
moura_pse-eco2,bench_workload_crossings,47
moura_pse-eco2,bench_workload_cycles,4127
moura_pse-eco2,bench_workload_excess_stalls,0
moura_pse-eco2,bench_workload_groups,4032
moura_pse-eco2,cell_area_um2,794266
moura_pse-eco2,core_area_um2,2.41468e+06
moura_pse-eco2,die_area_um2,2.5046e+06
moura_pse-eco2,excepted_endpoints,20912
moura_pse-eco2,exceptions,12
moura_pse-eco2,groups_per_cycle,0.976981
moura_pse-eco2,groups_per_us,122.123
moura_pse-eco2,hold_slack_ns,0.026255
moura_pse-eco2,max_delays_ns,58
moura_pse-eco2,period_ns,8
moura_pse-eco2,power_mw,28.9139
moura_pse-eco2,setup_slack_ns,0.240276
moura_pse-eco2,synth_cells,35682
moura_pse-eco2,throughput_margin,1.03392
moura_pse-eco2,timed_endpoints,41792
moura_pse-eco2,wire_length_um,2.37435e+06
moura_pse_w1k,bench_magnify_excess_stalls,0
moura_pse_w1k,bench_multistrip_1024_cycles,8283
moura_pse_w1k,bench_multistrip_1024_first_strip_wait,2060
moura_pse_w1k,bench_multistrip_1024_groups,8064
moura_pse_w1k,bench_multistrip_1024_groups_per_cycle,0.9736
moura_pse_w1k,bench_multistrip_1024_other_excess_stalls,0
moura_pse_w1k,bench_multistrip_1024_strip_start_stalls,0
moura_pse_w1k,bench_multistrip_1024_strips,3
moura_pse_w1k,bench_multistrip_cycles,4805
moura_pse_w1k,bench_multistrip_first_strip_wait,1036
moura_pse_w1k,bench_multistrip_groups,4672
moura_pse_w1k,bench_multistrip_groups_per_cycle,0.9723
moura_pse_w1k,bench_multistrip_other_excess_stalls,0
moura_pse_w1k,bench_multistrip_strip_start_stalls,0
moura_pse_w1k,bench_multistrip_strips,4
moura_pse_w1k,bench_stripes_cycles,2518
moura_pse_w1k,bench_stripes_first_strip_wait,1036
moura_pse_w1k,bench_stripes_groups,2448
moura_pse_w1k,bench_stripes_groups_per_cycle,0.9722
moura_pse_w1k,bench_stripes_other_excess_stalls,0
moura_pse_w1k,bench_stripes_strip_start_stalls,0
moura_pse_w1k,bench_stripes_strips,2
moura_pse_w1k,bench_workload_crossings,30
moura_pse_w1k,bench_workload_cycles,5437
moura_pse_w1k,bench_workload_excess_stalls,0
moura_pse_w1k,bench_workload_groups,5376
moura_pse_w1k,bench_workload_src_width,1024
moura_pse_w1k,cell_area_um2,801805
moura_pse_w1k,core_area_um2,2.62933e+06
moura_pse_w1k,die_area_um2,2.72328e+06
moura_pse_w1k,excepted_endpoints,21314
moura_pse_w1k,exceptions,12
moura_pse_w1k,groups_per_cycle,0.988781
moura_pse_w1k,groups_per_us,116.19
moura_pse_w1k,hold_slack_ns,0.053064
moura_pse_w1k,max_delays_ns,58.51
moura_pse_w1k,period_ns,8.51
moura_pse_w1k,power_mw,30.2431
moura_pse_w1k,setup_slack_ns,0.163729
moura_pse_w1k,synth_cells,36321
moura_pse_w1k,throughput_margin,1.01637
moura_pse_w1k,timed_endpoints,42554
moura_pse_w1k,wire_length_um,2.40879e+06

name,figure,value
rmm,bench_stall_pct,73.08
rmm,bench_throughput_pct,100
rmm,cell_area_um2,12052.4
rmm,core_area_um2,60572.6
rmm,die_area_um2,63204.9
rmm,excepted_endpoints,0
rmm,exceptions,2
rmm,hold_slack_ns,0.008534
rmm,period_ns,0.6944
rmm,power_mw,178.386
rmm,setup_slack_ns,0.024475
rmm,synth_cells,58666
rmm,timed_endpoints,67542
rmm,wire_length_um,682246
rmm_1600,bench_stall_pct,73.08
rmm_1600,bench_throughput_pct,100
rmm_1600,cell_area_um2,12021.3
rmm_1600,core_area_um2,60572.6
rmm_1600,die_area_um2,63204.9
rmm_1600,excepted_endpoints,0
rmm_1600,exceptions,2
rmm_1600,hold_slack_ns,0.004191
rmm_1600,period_ns,0.625
rmm_1600,power_mw,198.917
rmm_1600,setup_slack_ns,0.003972
rmm_1600,synth_cells,58903
rmm_1600,timed_endpoints,68002
rmm_1600,wire_length_um,693676
rmm_compact,bench_stall_pct,73.08
rmm_compact,bench_throughput_pct,100
rmm_compact,cell_area_um2,12198.7
rmm_compact,core_area_um2,53011.5
rmm_compact,die_area_um2,55475.9
rmm_compact,excepted_endpoints,0
rmm_compact,exceptions,2
rmm_compact,hold_slack_ns,0.008593
rmm_compact,period_ns,0.6944
rmm_compact,power_mw,178.281
rmm_compact,setup_slack_ns,0.031948
rmm_compact,synth_cells,58671
rmm_compact,timed_endpoints,67530
rmm_compact,wire_length_um,681983
rmm_compact_1600,bench_stall_pct,73.08
rmm_compact_1600,bench_throughput_pct,100
rmm_compact_1600,cell_area_um2,12315.5
rmm_compact_1600,core_area_um2,53011.5
rmm_compact_1600,die_area_um2,55475.9
rmm_compact_1600,excepted_endpoints,0
rmm_compact_1600,exceptions,2
rmm_compact_1600,hold_slack_ns,0.004912
rmm_compact_1600,period_ns,0.625
rmm_compact_1600,power_mw,200.143
rmm_compact_1600,setup_slack_ns,0.005946
rmm_compact_1600,synth_cells,58903
rmm_compact_1600,timed_endpoints,67838
rmm_compact_1600,wire_length_um,683353
rmm_compact_1600_eco,bench_stall_pct,71.56
rmm_compact_1600_eco,bench_throughput_pct,100
rmm_compact_1600_eco,cell_area_um2,12315.5
rmm_compact_1600_eco,core_area_um2,53011.5
rmm_compact_1600_eco,die_area_um2,55475.9
rmm_compact_1600_eco,excepted_endpoints,0
rmm_compact_1600_eco,exceptions,2
rmm_compact_1600_eco,hold_slack_ns,0.004993
rmm_compact_1600_eco,period_ns,0.625
rmm_compact_1600_eco,power_mw,200.081
rmm_compact_1600_eco,setup_slack_ns,0.005932
rmm_compact_1600_eco,synth_cells,58855
rmm_compact_1600_eco,timed_endpoints,67838
rmm_compact_1600_eco,wire_length_um,683418
rmm_compact_eco,bench_stall_pct,71.56
rmm_compact_eco,bench_throughput_pct,100
rmm_compact_eco,cell_area_um2,12198.7
rmm_compact_eco,core_area_um2,53011.5
rmm_compact_eco,die_area_um2,55475.9
rmm_compact_eco,excepted_endpoints,0
rmm_compact_eco,exceptions,2
rmm_compact_eco,hold_slack_ns,0.008593
rmm_compact_eco,period_ns,0.6944
rmm_compact_eco,power_mw,178.227
rmm_compact_eco,setup_slack_ns,0.032049
rmm_compact_eco,synth_cells,58490
rmm_compact_eco,timed_endpoints,67530
rmm_compact_eco,wire_length_um,682071
rmm_eco,bench_stall_pct,73.08
rmm_eco,bench_throughput_pct,100
rmm_eco,cell_area_um2,12052.5
rmm_eco,core_area_um2,60572.6
rmm_eco,die_area_um2,63204.9
rmm_eco,excepted_endpoints,0
rmm_eco,exceptions,2
rmm_eco,hold_slack_ns,0.008534
rmm_eco,period_ns,0.6944
rmm_eco,power_mw,178.386
rmm_eco,setup_slack_ns,0.024465
rmm_eco,synth_cells,58671
rmm_eco,timed_endpoints,67542
rmm_eco,wire_length_um,682364

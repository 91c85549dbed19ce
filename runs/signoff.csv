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

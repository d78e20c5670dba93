name,figure,value
evd,bench_cycles_per_matrix,8737
evd,bench_rotation_interval,8
evd,bench_sweep_gap,24
evd,cell_area_um2,787655
evd,core_area_um2,4.62597e+06
evd,die_area_um2,4.72339e+06
evd,excepted_endpoints,2728
evd,exceptions,10
evd,hold_slack_ns,0.098577
evd,max_delays_ns,12.5
evd,period_ns,12.5
evd,power_mw,150.128
evd,setup_slack_ns,0.568151
evd,synth_cells,60474
evd,timed_endpoints,50368
evd,wire_length_um,4.14557e+06

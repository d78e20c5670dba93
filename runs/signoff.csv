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
evd-accept,bench_capped_cycles_per_matrix,10818
evd-accept,bench_cycles_per_matrix,8737
evd-accept,bench_rotation_interval,8
evd-accept,bench_sweep_gap,24
evd-accept,cell_area_um2,886050
evd-accept,core_area_um2,4.62597e+06
evd-accept,die_area_um2,4.72339e+06
evd-accept,excepted_endpoints,2900
evd-accept,exceptions,10
evd-accept,hold_slack_ns,0.054283
evd-accept,max_delays_ns,10
evd-accept,period_ns,10
evd-accept,power_mw,136.042
evd-accept,setup_slack_ns,0.575119
evd-accept,synth_cells,65835
evd-accept,timed_endpoints,51015
evd-accept,wire_length_um,4.57341e+06
evd-compact,bench_capped_cycles_per_matrix,10818
evd-compact,bench_cycles_per_matrix,8737
evd-compact,bench_rotation_interval,8
evd-compact,bench_sweep_gap,24
evd-compact,cell_area_um2,824299
evd-compact,core_area_um2,3.55223e+06
evd-compact,die_area_um2,3.63764e+06
evd-compact,excepted_endpoints,2856
evd-compact,exceptions,10
evd-compact,hold_slack_ns,0.056268
evd-compact,max_delays_ns,12.5
evd-compact,period_ns,12.5
evd-compact,power_mw,154.037
evd-compact,setup_slack_ns,0.411294
evd-compact,synth_cells,60704
evd-compact,timed_endpoints,50688
evd-compact,wire_length_um,4.78049e+06
evd-eco,bench_capped_cycles_per_matrix,10801
evd-eco,bench_cycles_per_matrix,8737
evd-eco,bench_rotation_interval,8
evd-eco,bench_sweep_gap,24
evd-eco,cell_area_um2,790817
evd-eco,core_area_um2,4.62597e+06
evd-eco,die_area_um2,4.72339e+06
evd-eco,excepted_endpoints,2856
evd-eco,exceptions,10
evd-eco,hold_slack_ns,0.097005
evd-eco,max_delays_ns,12.5
evd-eco,period_ns,12.5
evd-eco,power_mw,150.196
evd-eco,setup_slack_ns,0.181467
evd-eco,synth_cells,60505
evd-eco,timed_endpoints,50688
evd-eco,wire_length_um,4.1815e+06
evd-fast,bench_capped_cycles_per_matrix,10818
evd-fast,bench_cycles_per_matrix,8737
evd-fast,bench_rotation_interval,8
evd-fast,bench_sweep_gap,24
evd-fast,cell_area_um2,900327
evd-fast,core_area_um2,4.62597e+06
evd-fast,die_area_um2,4.72339e+06
evd-fast,excepted_endpoints,2898
evd-fast,exceptions,10
evd-fast,hold_slack_ns,0.069977
evd-fast,max_delays_ns,10
evd-fast,period_ns,10
evd-fast,power_mw,137.062
evd-fast,setup_slack_ns,0.392275
evd-fast,synth_cells,65258
evd-fast,timed_endpoints,51009
evd-fast,wire_length_um,4.75475e+06
evd-low-power,bench_capped_cycles_per_matrix,10818
evd-low-power,bench_cycles_per_matrix,8737
evd-low-power,bench_rotation_interval,8
evd-low-power,bench_sweep_gap,24
evd-low-power,cell_area_um2,813161
evd-low-power,core_area_um2,4.62597e+06
evd-low-power,die_area_um2,4.72339e+06
evd-low-power,excepted_endpoints,2872
evd-low-power,exceptions,10
evd-low-power,hold_slack_ns,0.061557
evd-low-power,max_delays_ns,12.5
evd-low-power,period_ns,12.5
evd-low-power,power_mw,123.922
evd-low-power,setup_slack_ns,0.189619
evd-low-power,synth_cells,60713
evd-low-power,timed_endpoints,50940
evd-low-power,wire_length_um,4.41678e+06
evd-metal,bench_capped_cycles_per_matrix,10818
evd-metal,bench_cycles_per_matrix,8737
evd-metal,bench_rotation_interval,8
evd-metal,bench_sweep_gap,24
evd-metal,cell_area_um2,800520
evd-metal,core_area_um2,4.62597e+06
evd-metal,die_area_um2,4.72339e+06
evd-metal,excepted_endpoints,2856
evd-metal,exceptions,10
evd-metal,hold_slack_ns,0.09791
evd-metal,max_delays_ns,12.5
evd-metal,period_ns,12.5
evd-metal,power_mw,150.208
evd-metal,setup_slack_ns,0.558868
evd-metal,synth_cells,60704
evd-metal,timed_endpoints,50688
evd-metal,wire_length_um,4.19071e+06
evd-spares,bench_capped_cycles_per_matrix,10801
evd-spares,bench_cycles_per_matrix,8737
evd-spares,bench_rotation_interval,8
evd-spares,bench_sweep_gap,24
evd-spares,cell_area_um2,800520
evd-spares,core_area_um2,4.62597e+06
evd-spares,die_area_um2,4.72339e+06
evd-spares,excepted_endpoints,2856
evd-spares,exceptions,10
evd-spares,hold_slack_ns,0.097381
evd-spares,max_delays_ns,12.5
evd-spares,period_ns,12.5
evd-spares,power_mw,150.207
evd-spares,setup_slack_ns,0.558868
evd-spares,synth_cells,60505
evd-spares,timed_endpoints,50688
evd-spares,wire_length_um,4.18963e+06

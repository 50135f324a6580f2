name,figure,value
rtr_tile,cell_area_um2,4881.63
rtr_tile,core_area_um2,14289.8
rtr_tile,die_area_um2,14818.2
rtr_tile,excepted_endpoints,0
rtr_tile,exceptions,2
rtr_tile,hold_slack_ns,0.012781
rtr_tile,period_ns,1.176
rtr_tile,power_mw,49.4161
rtr_tile,setup_slack_ns,0.082023
rtr_tile,synth_cells,28132
rtr_tile,timed_endpoints,28318
rtr_tile,wire_length_um,232983
rtr_tile_f256,cell_area_um2,9197.3
rtr_tile_f256,core_area_um2,22188.4
rtr_tile_f256,die_area_um2,22840.5
rtr_tile_f256,excepted_endpoints,0
rtr_tile_f256,exceptions,2
rtr_tile_f256,hold_slack_ns,0.005333
rtr_tile_f256,period_ns,1.176
rtr_tile_f256,power_mw,52.5497
rtr_tile_f256,setup_slack_ns,0.090149
rtr_tile_f256,synth_cells,52857
rtr_tile_f256,timed_endpoints,51792
rtr_tile_f256,wire_length_um,410653
rtr_top,bench_idle_latency_cycles,10
rtr_top,bench_throughput_mrps,850
rtr_top,cell_area_um2,13253.6
rtr_top,core_area_um2,162338
rtr_top,die_area_um2,163034
rtr_top,excepted_endpoints,0
rtr_top,exceptions,2
rtr_top,hold_slack_ns,0.017914
rtr_top,period_ns,1.176
rtr_top,power_mw,410.492
rtr_top,setup_slack_ns,0.074733
rtr_top,synth_cells,49859
rtr_top,timed_endpoints,95206
rtr_top,wire_length_um,1.2241e+06
rtr_top_eco1,bench_idle_latency_cycles,10
rtr_top_eco1,bench_throughput_mrps,850
rtr_top_eco1,cell_area_um2,13253.6
rtr_top_eco1,core_area_um2,162338
rtr_top_eco1,die_area_um2,163034
rtr_top_eco1,excepted_endpoints,0
rtr_top_eco1,exceptions,1
rtr_top_eco1,hold_slack_ns,0.017914
rtr_top_eco1,period_ns,1.176
rtr_top_eco1,power_mw,410.493
rtr_top_eco1,setup_slack_ns,0.074719
rtr_top_eco1,synth_cells,49859
rtr_top_eco1,timed_endpoints,118342
rtr_top_eco1,wire_length_um,1.22416e+06
rtr_top_eco2,bench_idle_latency_cycles,10
rtr_top_eco2,bench_throughput_mrps,850
rtr_top_eco2,cell_area_um2,13281.4
rtr_top_eco2,core_area_um2,162338
rtr_top_eco2,die_area_um2,163034
rtr_top_eco2,excepted_endpoints,0
rtr_top_eco2,exceptions,1
rtr_top_eco2,hold_slack_ns,0.017914
rtr_top_eco2,period_ns,1.176
rtr_top_eco2,power_mw,410.542
rtr_top_eco2,setup_slack_ns,0.070357
rtr_top_eco2,synth_cells,48656
rtr_top_eco2,timed_endpoints,118414
rtr_top_eco2,wire_length_um,1.23161e+06
rtr_top_f256,bench_idle_latency_cycles,10
rtr_top_f256,bench_throughput_mrps,850
rtr_top_f256,cell_area_um2,13524.9
rtr_top_f256,core_area_um2,236681
rtr_top_f256,die_area_um2,237498
rtr_top_f256,excepted_endpoints,0
rtr_top_f256,exceptions,1
rtr_top_f256,hold_slack_ns,0.016749
rtr_top_f256,period_ns,1.176
rtr_top_f256,setup_slack_ns,0.088225
rtr_top_f256,synth_cells,49917
rtr_top_f256,timed_endpoints,119308
rtr_top_f256,wire_length_um,1.32171e+06

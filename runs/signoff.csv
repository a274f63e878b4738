name,figure,value
pnt_layer,bench_loop_latency_cycles,49
pnt_layer,bench_tones_per_cycle,7.984
pnt_layer,cell_area_um2,6644.84
pnt_layer,core_area_um2,19546.5
pnt_layer,die_area_um2,19693.5
pnt_layer,excepted_endpoints,0
pnt_layer,exceptions,5
pnt_layer,hold_slack_ns,0.011108
pnt_layer,period_ns,0.8888
pnt_layer,power_mw,23.2616
pnt_layer,setup_slack_ns,0.003571
pnt_layer,synth_cells,46370
pnt_layer,timed_endpoints,31825
pnt_layer,wire_length_um,217113

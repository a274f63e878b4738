name,figure,value
pnt_layer,bench_loop_latency_cycles,49
pnt_layer,bench_tones_per_cycle,7.984
pnt_layer,cell_area_um2,6908.21
pnt_layer,core_area_um2,19349.4
pnt_layer,die_area_um2,19495.4
pnt_layer,excepted_endpoints,0
pnt_layer,exceptions,5
pnt_layer,hold_slack_ns,0.009041
pnt_layer,period_ns,0.8888
pnt_layer,power_mw,23.2794
pnt_layer,setup_slack_ns,0.016104
pnt_layer,synth_cells,48836
pnt_layer,timed_endpoints,32287
pnt_layer,wire_length_um,222522
pnt_top,bench_loop_latency_cycles,49
pnt_top,bench_tones_per_cycle,7.984
pnt_top,cell_area_um2,5332.31
pnt_top,core_area_um2,207195
pnt_top,die_area_um2,207950
pnt_top,excepted_endpoints,3871
pnt_top,exceptions,16
pnt_top,hold_slack_ns,0.002848
pnt_top,max_delays_ns,5.8888
pnt_top,period_ns,0.8888
pnt_top,power_mw,203.806
pnt_top,setup_slack_ns,-0.087974
pnt_top,synth_cells,29740
pnt_top,timed_endpoints,45887
pnt_top,wire_length_um,651394

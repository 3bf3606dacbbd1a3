name,figure,value
shuf_port,bench_cycles,27805
shuf_port,bench_rows_final_per_kcycle,1000
shuf_port,bench_rows_in_per_kcycle,1000
shuf_port,bench_window_end_ns,26294
shuf_port,bench_window_start_ns,6294
shuf_port,cell_area_um2,5774.32
shuf_port,core_area_um2,10301.9
shuf_port,die_area_um2,10826.8
shuf_port,excepted_endpoints,3032
shuf_port,exceptions,10
shuf_port,hold_slack_ns,0.006
shuf_port,max_delays_ns,0.8
shuf_port,period_ns,1
shuf_port,power_mw,14.8171
shuf_port,setup_slack_ns,0.067413
shuf_port,synth_cells,34375
shuf_port,timed_endpoints,30256
shuf_port,wire_length_um,170732

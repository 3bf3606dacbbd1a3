name,figure,value
shuf_port,bench_cycles,25635
shuf_port,bench_rows_final_per_kcycle,1000
shuf_port,bench_rows_in_per_kcycle,1000
shuf_port,bench_window_end_ns,23744
shuf_port,bench_window_start_ns,3744
shuf_port,cell_area_um2,5792.84
shuf_port,core_area_um2,10301.9
shuf_port,die_area_um2,10826.8
shuf_port,excepted_endpoints,3032
shuf_port,exceptions,10
shuf_port,hold_slack_ns,0.006005
shuf_port,max_delays_ns,0.8
shuf_port,period_ns,1
shuf_port,power_mw,14.9343
shuf_port,setup_slack_ns,0.047577
shuf_port,synth_cells,34512
shuf_port,timed_endpoints,30382
shuf_port,wire_length_um,172365

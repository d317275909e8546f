name,figure,value
rpu_slice,bench_queue_peak,29
rpu_slice,bench_rows_per_cycle,7.998
rpu_slice,bench_rows_per_cycle_32b,3.997
rpu_slice,cell_area_um2,6695.59
rpu_slice,core_area_um2,27613.5
rpu_slice,die_area_um2,28355.4
rpu_slice,excepted_endpoints,0
rpu_slice,exceptions,2
rpu_slice,hold_slack_ns,0.005409
rpu_slice,period_ns,0.9375
rpu_slice,power_mw,24.3968
rpu_slice,setup_slack_ns,0.007824
rpu_slice,synth_cells,37699
rpu_slice,timed_endpoints,37894
rpu_slice,wire_length_um,360312

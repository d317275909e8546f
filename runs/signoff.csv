name,figure,value
rpu_slice,bench_queue_peak,29
rpu_slice,bench_rows_per_cycle,8
rpu_slice,bench_rows_per_cycle_32b_keyset_110,4
rpu_slice,bench_rows_per_cycle_32b_keyset_129,4
rpu_slice,bench_rows_per_cycle_32b_keyset_13,4
rpu_slice,bench_rows_per_cycle_32b_keyset_150,4
rpu_slice,bench_rows_per_cycle_32b_keyset_17,4
rpu_slice,bench_rows_per_cycle_32b_keyset_60,4
rpu_slice,bench_rows_per_cycle_32b_window_b_keyset_26,4
rpu_slice,bench_rows_per_cycle_32b_window_b_keyset_39,4
rpu_slice,cell_area_um2,7034.56
rpu_slice,core_area_um2,27613.5
rpu_slice,die_area_um2,28355.4
rpu_slice,excepted_endpoints,0
rpu_slice,exceptions,2
rpu_slice,hold_slack_ns,0.010046
rpu_slice,period_ns,0.9375
rpu_slice,power_mw,28.1934
rpu_slice,setup_slack_ns,0.002402
rpu_slice,synth_cells,39838
rpu_slice,timed_endpoints,37930
rpu_slice,wire_length_um,377565
rpu_top,bench_queue_peak,29
rpu_top,bench_rows_per_cycle,7.998
rpu_top,bench_rows_per_cycle_32b,3.997
rpu_top,cell_area_um2,16502
rpu_top,core_area_um2,442232
rpu_top,die_area_um2,442232
rpu_top,excepted_endpoints,462
rpu_top,exceptions,11
rpu_top,hold_slack_ns,-0.092308
rpu_top,max_delays_ns,2.1875
rpu_top,period_ns,0.9375
rpu_top,power_mw,234.351
rpu_top,setup_slack_ns,-0.028048
rpu_top,synth_cells,50710
rpu_top,timed_endpoints,112652
rpu_top,wire_length_um,3.43172e+06

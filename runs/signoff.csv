name,figure,value
vtu,bench_cycles,23272
vtu,bench_steps_per_engine_cycle,1.0088
vtu,bench_window_end_ns,19613.3
vtu,bench_window_start_ns,2867.1
vtu,cell_area_um2,6534.03
vtu,core_area_um2,186171
vtu,die_area_um2,188154
vtu,excepted_endpoints,8
vtu,exceptions,9
vtu,hold_slack_ns,0.0025
vtu,max_delays_ns,7.057
vtu,period_ns,1.176
vtu,power_mw,216.954
vtu,setup_slack_ns,0.001546
vtu,synth_cells,29997
vtu,timed_endpoints,37620
vtu,wire_length_um,637089
vtu_slice,bench_cycles,20660
vtu_slice,bench_steps_per_engine_cycle,1.1389
vtu_slice,bench_window_end_ns,17477.7
vtu_slice,bench_window_start_ns,2681.3
vtu_slice,cell_area_um2,14808.1
vtu_slice,core_area_um2,34955.8
vtu_slice,die_area_um2,35818.2
vtu_slice,excepted_endpoints,0
vtu_slice,exceptions,4
vtu_slice,hold_slack_ns,0.005056
vtu_slice,period_ns,1.176
vtu_slice,power_mw,45.8519
vtu_slice,setup_slack_ns,0.003212
vtu_slice,synth_cells,76762
vtu_slice,timed_endpoints,67956
vtu_slice,wire_length_um,884207

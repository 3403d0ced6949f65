name,figure,value
mgu_slice,bench_cycles,3254
mgu_slice,bench_gathered_rows_per_kcycle,8000
mgu_slice,bench_idle_latency_max_cycles,40
mgu_slice,bench_input_positions_per_kcycle,8000
mgu_slice,bench_random_banks_rows_per_kcycle,7753
mgu_slice,bench_stalls_ready_rows_per_kcycle,8000
mgu_slice,cell_area_um2,4499.96
mgu_slice,core_area_um2,15998.7
mgu_slice,die_area_um2,16595.5
mgu_slice,excepted_endpoints,0
mgu_slice,exceptions,4
mgu_slice,hold_slack_ns,0.003617
mgu_slice,period_ns,0.8889
mgu_slice,power_mw,65.1242
mgu_slice,setup_slack_ns,0.037109
mgu_slice,synth_cells,22027
mgu_slice,timed_endpoints,27022
mgu_slice,wire_length_um,202427
mgu_slice_eco,bench_cycles,3254
mgu_slice_eco,bench_gathered_rows_per_kcycle,8000
mgu_slice_eco,bench_idle_latency_max_cycles,40
mgu_slice_eco,bench_input_positions_per_kcycle,8000
mgu_slice_eco,bench_random_banks_rows_per_kcycle,7753
mgu_slice_eco,bench_stalls_ready_rows_per_kcycle,8000
mgu_slice_eco,cell_area_um2,4499.96
mgu_slice_eco,core_area_um2,15998.7
mgu_slice_eco,die_area_um2,16595.5
mgu_slice_eco,eco_cells_changed_share,0
mgu_slice_eco,excepted_endpoints,0
mgu_slice_eco,exceptions,4
mgu_slice_eco,hold_slack_ns,0.003617
mgu_slice_eco,period_ns,0.8889
mgu_slice_eco,power_mw,65.1242
mgu_slice_eco,setup_slack_ns,0.037109
mgu_slice_eco,synth_cells,22027
mgu_slice_eco,timed_endpoints,27022
mgu_slice_eco,wire_length_um,202427
mgu_top,bench_cycles,3254
mgu_top,bench_gathered_rows_per_kcycle,8000
mgu_top,bench_idle_latency_max_cycles,40
mgu_top,bench_input_positions_per_kcycle,8000
mgu_top,bench_random_banks_rows_per_kcycle,7753
mgu_top,bench_stalls_ready_rows_per_kcycle,8000
mgu_top,cell_area_um2,20775.9
mgu_top,core_area_um2,428350
mgu_top,die_area_um2,436488
mgu_top,excepted_endpoints,357
mgu_top,exceptions,22
mgu_top,hold_slack_ns,-0.086265
mgu_top,max_delays_ns,13.3889
mgu_top,period_ns,0.8889
mgu_top,power_mw,567.988
mgu_top,setup_slack_ns,-0.063629
mgu_top,synth_cells,79895
mgu_top,timed_endpoints,128945
mgu_top,wire_length_um,3.35143e+06

name,figure,value
icm_quadrant,bench_cycles,20626
icm_quadrant,bench_flit_interval_cycles,2
icm_quadrant,bench_grant_latency_cycles,7
icm_quadrant,bench_return_latency_cycles,8
icm_quadrant,bench_workload_end_ns,8958
icm_quadrant,bench_workload_start_ns,5208
icm_quadrant,cell_area_um2,3583.78
icm_quadrant,core_area_um2,81166
icm_quadrant,die_area_um2,83628.3
icm_quadrant,excepted_endpoints,0
icm_quadrant,exceptions,1
icm_quadrant,hold_slack_ns,0.007927
icm_quadrant,period_ns,1.25
icm_quadrant,power_mw,207.583
icm_quadrant,setup_slack_ns,0.033736
icm_quadrant,synth_cells,24373
icm_quadrant,timed_endpoints,19124
icm_quadrant,wire_length_um,240795
icm_quadrant_eco,bench_cycles,20626
icm_quadrant_eco,bench_flit_interval_cycles,2
icm_quadrant_eco,bench_grant_latency_cycles,7
icm_quadrant_eco,bench_return_latency_cycles,8
icm_quadrant_eco,bench_workload_end_ns,8958
icm_quadrant_eco,bench_workload_start_ns,5208
icm_quadrant_eco,cell_area_um2,3583.78
icm_quadrant_eco,core_area_um2,81166
icm_quadrant_eco,die_area_um2,83628.3
icm_quadrant_eco,excepted_endpoints,0
icm_quadrant_eco,exceptions,2
icm_quadrant_eco,hold_slack_ns,0.007927
icm_quadrant_eco,period_ns,1.25
icm_quadrant_eco,power_mw,208.494
icm_quadrant_eco,setup_slack_ns,0.033736
icm_quadrant_eco,synth_cells,24373
icm_quadrant_eco,timed_endpoints,15708
icm_quadrant_eco,wire_length_um,240795
icm_slice,bench_cycles,20626
icm_slice,bench_flit_interval_cycles,2
icm_slice,bench_grant_latency_cycles,7
icm_slice,bench_return_latency_cycles,8
icm_slice,bench_workload_end_ns,8958
icm_slice,bench_workload_start_ns,5208
icm_slice,cell_area_um2,6173.81
icm_slice,core_area_um2,14264.5
icm_slice,die_area_um2,15104.3
icm_slice,excepted_endpoints,0
icm_slice,exceptions,1
icm_slice,hold_slack_ns,0.011575
icm_slice,period_ns,1.25
icm_slice,power_mw,50.0646
icm_slice,setup_slack_ns,0.00539
icm_slice,synth_cells,40036
icm_slice,timed_endpoints,33658
icm_slice,wire_length_um,287222
icm_slice_eco,bench_cycles,20626
icm_slice_eco,bench_flit_interval_cycles,2
icm_slice_eco,bench_grant_latency_cycles,7
icm_slice_eco,bench_return_latency_cycles,8
icm_slice_eco,bench_workload_end_ns,8958
icm_slice_eco,bench_workload_start_ns,5208
icm_slice_eco,cell_area_um2,6392.69
icm_slice_eco,core_area_um2,14264.5
icm_slice_eco,die_area_um2,15104.3
icm_slice_eco,excepted_endpoints,0
icm_slice_eco,exceptions,2
icm_slice_eco,hold_slack_ns,0.010095
icm_slice_eco,period_ns,1.25
icm_slice_eco,power_mw,50.2931
icm_slice_eco,setup_slack_ns,0.016603
icm_slice_eco,synth_cells,40751
icm_slice_eco,timed_endpoints,27228
icm_slice_eco,wire_length_um,357920

name,figure,value
wcse_slice_s,bench_l2_write_beats_per_cycle,1
wcse_slice_s,bench_power_up_launch_edge,4
wcse_slice_s,bench_power_up_save_edge,18
wcse_slice_s,bench_save_first_read_cycles,8
wcse_slice_s,bench_save_first_read_hit_cycles,8
wcse_slice_s,bench_slice_registers_per_cycle,0.9588
wcse_slice_s,bench_workload_peak_from_ns,310.5
wcse_slice_s,bench_workload_peak_to_ns,995.5
wcse_slice_s,cell_area_um2,12592.6
wcse_slice_s,core_area_um2,35826.7
wcse_slice_s,die_area_um2,36661.8
wcse_slice_s,excepted_endpoints,0
wcse_slice_s,exceptions,2
wcse_slice_s,hold_slack_ns,0.000287
wcse_slice_s,period_ns,0.6667
wcse_slice_s,power_mw,83.2324
wcse_slice_s,setup_slack_ns,0.002533
wcse_slice_s,synth_cells,52473
wcse_slice_s,timed_endpoints,74454
wcse_slice_s,wire_length_um,1.11262e+06
wcse_slice_w,bench_l2_write_beats_per_cycle,1
wcse_slice_w,bench_power_up_launch_edge,4
wcse_slice_w,bench_power_up_save_edge,18
wcse_slice_w,bench_save_first_read_cycles,8
wcse_slice_w,bench_save_first_read_hit_cycles,8
wcse_slice_w,bench_slice_registers_per_cycle,0.9588
wcse_slice_w,bench_workload_peak_from_ns,310.5
wcse_slice_w,bench_workload_peak_to_ns,995.5
wcse_slice_w,cell_area_um2,12189.5
wcse_slice_w,core_area_um2,35765.2
wcse_slice_w,die_area_um2,36591.4
wcse_slice_w,excepted_endpoints,0
wcse_slice_w,exceptions,2
wcse_slice_w,hold_slack_ns,0.003362
wcse_slice_w,period_ns,0.6667
wcse_slice_w,power_mw,83.0616
wcse_slice_w,setup_slack_ns,0.007784
wcse_slice_w,synth_cells,52473
wcse_slice_w,timed_endpoints,74454
wcse_slice_w,wire_length_um,1.13373e+06

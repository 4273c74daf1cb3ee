name,figure,value
roi_quad,bench_accepted_frame_rate_khz,465.14
roi_quad,bench_accepted_frames_lost,0
roi_quad,bench_full_load_end_ns,103211
roi_quad,bench_full_load_start_ns,30111.5
roi_quad,bench_idle_end_ns,111200
roi_quad,bench_idle_start_ns,106200
roi_quad,bench_output_bits_pct,57.91
roi_quad,bench_slot_release_cycles,2
roi_quad,cell_area_um2,700153
roi_quad,core_area_um2,2.64017e+06
roi_quad,die_area_um2,2.66813e+06
roi_quad,excepted_endpoints,0
roi_quad,exceptions,4
roi_quad,hold_slack_ns,0.039562
roi_quad,period_ns,8.333
roi_quad,power_mw,83.4801
roi_quad,setup_slack_ns,0.456367
roi_quad,synth_cells,34449
roi_quad,timed_endpoints,21712
roi_quad,wire_length_um,2.71329e+06
roi_quad-eco,bench_accepted_frame_rate_khz,465.14
roi_quad-eco,bench_accepted_frames_lost,0
roi_quad-eco,bench_full_load_end_ns,103211
roi_quad-eco,bench_full_load_start_ns,30111.5
roi_quad-eco,bench_idle_end_ns,111200
roi_quad-eco,bench_idle_start_ns,106200
roi_quad-eco,bench_output_bits_pct,57.91
roi_quad-eco,bench_slot_release_cycles,2
roi_quad-eco,cell_area_um2,701340
roi_quad-eco,core_area_um2,2.64017e+06
roi_quad-eco,die_area_um2,2.66813e+06
roi_quad-eco,excepted_endpoints,0
roi_quad-eco,exceptions,4
roi_quad-eco,hold_slack_ns,0.071989
roi_quad-eco,period_ns,8.333
roi_quad-eco,power_mw,85.1731
roi_quad-eco,setup_slack_ns,0.280973
roi_quad-eco,synth_cells,34449
roi_quad-eco,timed_endpoints,21712
roi_quad-eco,wire_length_um,2.71385e+06
roi_top,bench_accepted_frame_rate_khz,465.14
roi_top,bench_accepted_frames_lost,0
roi_top,bench_full_load_end_ns,103211
roi_top,bench_full_load_start_ns,30111.5
roi_top,bench_idle_end_ns,111200
roi_top,bench_idle_start_ns,106200
roi_top,bench_output_bits_pct,57.91
roi_top,bench_slot_release_cycles,2
roi_top,cell_area_um2,875152
roi_top,core_area_um2,1.24389e+07
roi_top,die_area_um2,1.25298e+07
roi_top,excepted_endpoints,1228
roi_top,exceptions,15
roi_top,hold_slack_ns,0.03058
roi_top,max_delays_ns,6.666
roi_top,period_ns,8.333
roi_top,power_mw,381.462
roi_top,setup_slack_ns,0.191036
roi_top,synth_cells,32689
roi_top,timed_endpoints,31394
roi_top,wire_length_um,3.25322e+06
roi_top-eco,bench_accepted_frame_rate_khz,465.14
roi_top-eco,bench_accepted_frames_lost,0
roi_top-eco,bench_full_load_end_ns,103211
roi_top-eco,bench_full_load_start_ns,30111.5
roi_top-eco,bench_idle_end_ns,111200
roi_top-eco,bench_idle_start_ns,106200
roi_top-eco,bench_output_bits_pct,57.91
roi_top-eco,bench_slot_release_cycles,2
roi_top-eco,cell_area_um2,875468
roi_top-eco,core_area_um2,1.24389e+07
roi_top-eco,die_area_um2,1.25298e+07
roi_top-eco,excepted_endpoints,1228
roi_top-eco,exceptions,15
roi_top-eco,hold_slack_ns,0.030323
roi_top-eco,max_delays_ns,6.666
roi_top-eco,period_ns,8.333
roi_top-eco,power_mw,389.79
roi_top-eco,setup_slack_ns,0.151687
roi_top-eco,synth_cells,32689
roi_top-eco,timed_endpoints,31394
roi_top-eco,wire_length_um,3.25266e+06

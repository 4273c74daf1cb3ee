name,figure,value
roi_quad,bench_accepted_frame_rate_khz,465.14
roi_quad,bench_accepted_frames_lost,0
roi_quad,bench_full_load_end_ns,103211
roi_quad,bench_full_load_start_ns,30111.5
roi_quad,bench_idle_end_ns,111200
roi_quad,bench_idle_start_ns,106200
roi_quad,bench_output_bits_pct,57.91
roi_quad,bench_slot_release_cycles,2
roi_quad,cell_area_um2,704345
roi_quad,core_area_um2,2.50421e+06
roi_quad,die_area_um2,2.53144e+06
roi_quad,excepted_endpoints,0
roi_quad,exceptions,4
roi_quad,hold_slack_ns,0.02994
roi_quad,period_ns,8.333
roi_quad,power_mw,92.5953
roi_quad,setup_slack_ns,0.247486
roi_quad,synth_cells,33960
roi_quad,timed_endpoints,20734
roi_quad,wire_length_um,2.72423e+06
roi_top,bench_accepted_frame_rate_khz,465.14
roi_top,bench_accepted_frames_lost,0
roi_top,bench_full_load_end_ns,103211
roi_top,bench_full_load_start_ns,30111.5
roi_top,bench_idle_end_ns,111200
roi_top,bench_idle_start_ns,106200
roi_top,bench_output_bits_pct,57.91
roi_top,bench_slot_release_cycles,2
roi_top,cell_area_um2,961077
roi_top,core_area_um2,1.18509e+07
roi_top,die_area_um2,1.19395e+07
roi_top,excepted_endpoints,1228
roi_top,exceptions,15
roi_top,hold_slack_ns,0.028407
roi_top,max_delays_ns,6.666
roi_top,period_ns,8.333
roi_top,power_mw,431.094
roi_top,setup_slack_ns,-0.046165
roi_top,synth_cells,32858
roi_top,timed_endpoints,31326
roi_top,wire_length_um,3.3614e+06

name,figure,value
wdu_slice,bench_first_pixel_latency_cycles,16
wdu_slice,bench_sustained_pixels_per_kcycle,817
wdu_slice,cell_area_um2,4894.58
wdu_slice,core_area_um2,29701.1
wdu_slice,die_area_um2,30465.6
wdu_slice,excepted_endpoints,0
wdu_slice,exceptions,1
wdu_slice,hold_slack_ns,0.010608
wdu_slice,period_ns,1
wdu_slice,power_mw,80.851
wdu_slice,setup_slack_ns,0.030051
wdu_slice,synth_cells,25381
wdu_slice,timed_endpoints,28612
wdu_slice,wire_length_um,253856
wdu_slice_eco,bench_first_pixel_latency_cycles,16
wdu_slice_eco,bench_sustained_pixels_per_kcycle,817
wdu_slice_eco,cell_area_um2,4927.72
wdu_slice_eco,core_area_um2,29701.1
wdu_slice_eco,die_area_um2,30465.6
wdu_slice_eco,eco_changed_pct,0.681289
wdu_slice_eco,excepted_endpoints,0
wdu_slice_eco,exceptions,1
wdu_slice_eco,hold_slack_ns,0.010504
wdu_slice_eco,period_ns,1
wdu_slice_eco,power_mw,80.9758
wdu_slice_eco,setup_slack_ns,0.029838
wdu_slice_eco,synth_cells,25005
wdu_slice_eco,timed_endpoints,28772
wdu_slice_eco,wire_length_um,258805
wdu_top,bench_cycles,81898
wdu_top,bench_sustained_pixels_per_kcycle,784
wdu_top,cell_area_um2,3278.63
wdu_top,core_area_um2,447533
wdu_top,die_area_um2,450604
wdu_top,excepted_endpoints,552
wdu_top,exceptions,8
wdu_top,hold_slack_ns,0.013342
wdu_top,max_delays_ns,1
wdu_top,period_ns,1
wdu_top,power_mw,658.973
wdu_top,setup_slack_ns,0.031899
wdu_top,synth_cells,14852
wdu_top,timed_endpoints,18448
wdu_top,wire_length_um,396619
wdu_top_eco,bench_cycles,81898
wdu_top_eco,bench_sustained_pixels_per_kcycle,784
wdu_top_eco,cell_area_um2,3278.63
wdu_top_eco,core_area_um2,447533
wdu_top_eco,die_area_um2,450604
wdu_top_eco,excepted_endpoints,552
wdu_top_eco,exceptions,8
wdu_top_eco,hold_slack_ns,0.013342
wdu_top_eco,max_delays_ns,1
wdu_top_eco,period_ns,1
wdu_top_eco,power_mw,659.971
wdu_top_eco,setup_slack_ns,0.031899
wdu_top_eco,synth_cells,14852
wdu_top_eco,timed_endpoints,18448
wdu_top_eco,wire_length_um,396619
wdu_top_metal,bench_cycles,81898
wdu_top_metal,bench_sustained_pixels_per_kcycle,784
wdu_top_metal,cell_area_um2,3076.74
wdu_top_metal,core_area_um2,447533
wdu_top_metal,die_area_um2,450604
wdu_top_metal,excepted_endpoints,552
wdu_top_metal,exceptions,8
wdu_top_metal,hold_slack_ns,0.010594
wdu_top_metal,max_delays_ns,1
wdu_top_metal,metal_cell_changes,0
wdu_top_metal,metal_nets_rerouted,15
wdu_top_metal,period_ns,1
wdu_top_metal,power_mw,660.658
wdu_top_metal,setup_slack_ns,0.022135
wdu_top_metal,synth_cells,13439
wdu_top_metal,timed_endpoints,17500
wdu_top_metal,wire_length_um,388483

name,figure,value
wdu_slice,bench_sustained_pixels_per_kcycle,817
wdu_slice,cell_area_um2,4903.28
wdu_slice,core_area_um2,29701.1
wdu_slice,die_area_um2,30465.6
wdu_slice,excepted_endpoints,0
wdu_slice,exceptions,1
wdu_slice,hold_slack_ns,0.011251
wdu_slice,period_ns,1
wdu_slice,power_mw,80.7344
wdu_slice,setup_slack_ns,0.035121
wdu_slice,synth_cells,25324
wdu_slice,timed_endpoints,28608
wdu_slice,wire_length_um,250142
wdu_slice_eco,bench_sustained_pixels_per_kcycle,817
wdu_slice_eco,cell_area_um2,4935.87
wdu_slice_eco,core_area_um2,29701.1
wdu_slice_eco,die_area_um2,30465.6
wdu_slice_eco,eco_changed_pct,0.648056
wdu_slice_eco,excepted_endpoints,0
wdu_slice_eco,exceptions,1
wdu_slice_eco,hold_slack_ns,0.011251
wdu_slice_eco,period_ns,1
wdu_slice_eco,power_mw,80.858
wdu_slice_eco,setup_slack_ns,0.035023
wdu_slice_eco,synth_cells,25229
wdu_slice_eco,timed_endpoints,28768
wdu_slice_eco,wire_length_um,254527
wdu_top,bench_cycles,81898
wdu_top,bench_sustained_pixels_per_kcycle,784
wdu_top,cell_area_um2,3043.59
wdu_top,core_area_um2,447533
wdu_top,die_area_um2,450604
wdu_top,excepted_endpoints,552
wdu_top,exceptions,8
wdu_top,hold_slack_ns,0.012178
wdu_top,max_delays_ns,1
wdu_top,period_ns,1
wdu_top,power_mw,656.513
wdu_top,setup_slack_ns,0.036032
wdu_top,synth_cells,13463
wdu_top,timed_endpoints,17500
wdu_top,wire_length_um,379324
wdu_top_eco,bench_cycles,81898
wdu_top_eco,bench_sustained_pixels_per_kcycle,784
wdu_top_eco,cell_area_um2,3043.59
wdu_top_eco,core_area_um2,447533
wdu_top_eco,die_area_um2,450604
wdu_top_eco,excepted_endpoints,552
wdu_top_eco,exceptions,8
wdu_top_eco,hold_slack_ns,0.012178
wdu_top_eco,max_delays_ns,1
wdu_top_eco,period_ns,1
wdu_top_eco,power_mw,657.502
wdu_top_eco,setup_slack_ns,0.036032
wdu_top_eco,synth_cells,13463
wdu_top_eco,timed_endpoints,17500
wdu_top_eco,wire_length_um,379324

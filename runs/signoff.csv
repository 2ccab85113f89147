name,figure,value
dc_aperture,bench_cycles,215085
dc_aperture,bench_dim_move_edges,8193
dc_aperture,bench_dim_return_edges,8193
dc_aperture,bench_early_return_edges,5031
dc_aperture,bench_early_return_held,1467
dc_aperture,bench_late_return_cycles,13249
dc_aperture,bench_late_return_roomless,264
dc_aperture,bench_line_rate_mbps,520.06
dc_aperture,bench_locked_from_ns,35791
dc_aperture,bench_locked_to_ns,132425
dc_aperture,bench_outshone_move_cycles,1367
dc_aperture,bench_outshone_move_to,2
dc_aperture,cell_area_um2,472087
dc_aperture,core_area_um2,1.06278e+06
dc_aperture,die_area_um2,1.06528e+06
dc_aperture,excepted_endpoints,368
dc_aperture,exceptions,7
dc_aperture,hold_slack_ns,0.073539
dc_aperture,max_delays_ns,7.692
dc_aperture,period_ns,7.692
dc_aperture,power_mw,63.705
dc_aperture,setup_slack_ns,0.377516
dc_aperture,synth_cells,26379
dc_aperture,timed_endpoints,29700
dc_aperture,wire_length_um,1.33245e+06
dc_aperture_eco,bench_cycles,135327
dc_aperture_eco,bench_line_rate_mbps,520.06
dc_aperture_eco,bench_locked_from_ns,35791
dc_aperture_eco,bench_locked_to_ns,132425
dc_aperture_eco,cell_area_um2,466081
dc_aperture_eco,core_area_um2,1.0645e+06
dc_aperture_eco,die_area_um2,1.067e+06
dc_aperture_eco,excepted_endpoints,368
dc_aperture_eco,exceptions,7
dc_aperture_eco,hold_slack_ns,0.064129
dc_aperture_eco,max_delays_ns,7.692
dc_aperture_eco,period_ns,7.692
dc_aperture_eco,power_mw,63.2996
dc_aperture_eco,setup_slack_ns,0.363284
dc_aperture_eco,synth_cells,25724
dc_aperture_eco,timed_endpoints,29825
dc_aperture_eco,wire_length_um,1.30494e+06
maar_dc,bench_cycles,215085
maar_dc,bench_dim_move_edges,8193
maar_dc,bench_dim_return_edges,8193
maar_dc,bench_early_return_edges,5031
maar_dc,bench_early_return_held,1467
maar_dc,bench_late_return_cycles,13249
maar_dc,bench_late_return_roomless,264
maar_dc,bench_line_rate_mbps,520.06
maar_dc,bench_locked_from_ns,35791
maar_dc,bench_locked_to_ns,132425
maar_dc,bench_outshone_move_cycles,1367
maar_dc,bench_outshone_move_to,2
maar_dc,cell_area_um2,338028
maar_dc,core_area_um2,4.88817e+06
maar_dc,die_area_um2,4.89983e+06
maar_dc,excepted_endpoints,476
maar_dc,exceptions,14
maar_dc,hold_slack_ns,0.11039
maar_dc,max_delays_ns,7.692
maar_dc,period_ns,7.692
maar_dc,power_mw,277.006
maar_dc,setup_slack_ns,0.72605
maar_dc,synth_cells,21988
maar_dc,timed_endpoints,16172
maar_dc,wire_length_um,1.53037e+06
maar_dc_eco,bench_cycles,135327
maar_dc_eco,bench_line_rate_mbps,520.06
maar_dc_eco,bench_locked_from_ns,35791
maar_dc_eco,bench_locked_to_ns,132425
maar_dc_eco,cell_area_um2,332119
maar_dc_eco,core_area_um2,4.8899e+06
maar_dc_eco,die_area_um2,4.9033e+06
maar_dc_eco,excepted_endpoints,476
maar_dc_eco,exceptions,14
maar_dc_eco,hold_slack_ns,0.139511
maar_dc_eco,max_delays_ns,7.692
maar_dc_eco,period_ns,7.692
maar_dc_eco,power_mw,275.217
maar_dc_eco,setup_slack_ns,0.275742
maar_dc_eco,synth_cells,21604
maar_dc_eco,timed_endpoints,16000
maar_dc_eco,wire_length_um,1.4829e+06

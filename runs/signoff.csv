name,figure,value
dc_aperture,bench_cycles,117866
dc_aperture,bench_line_rate_mbps,520.06
dc_aperture,bench_locked_from_ns,35791
dc_aperture,bench_locked_to_ns,132425
dc_aperture,cell_area_um2,446146
dc_aperture,core_area_um2,1.1031e+06
dc_aperture,die_area_um2,1.1031e+06
dc_aperture,excepted_endpoints,364
dc_aperture,exceptions,7
dc_aperture,hold_slack_ns,0.060156
dc_aperture,max_delays_ns,7.692
dc_aperture,period_ns,7.692
dc_aperture,power_mw,43.2652
dc_aperture,setup_slack_ns,0.263286
dc_aperture,synth_cells,24259
dc_aperture,timed_endpoints,29557
dc_aperture,wire_length_um,1.2787e+06
maar_dc,bench_cycles,117866
maar_dc,bench_line_rate_mbps,520.06
maar_dc,bench_locked_from_ns,35791
maar_dc,bench_locked_to_ns,132425
maar_dc,cell_area_um2,306127
maar_dc,core_area_um2,5.41761e+06
maar_dc,die_area_um2,5.43417e+06
maar_dc,excepted_endpoints,472
maar_dc,exceptions,14
maar_dc,hold_slack_ns,0.082035
maar_dc,max_delays_ns,7.692
maar_dc,period_ns,7.692
maar_dc,power_mw,186.884
maar_dc,setup_slack_ns,0.050212
maar_dc,synth_cells,19323
maar_dc,timed_endpoints,17529
maar_dc,wire_length_um,1.52399e+06

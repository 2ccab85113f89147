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

name,figure,value
dc_aperture,bench_cycles,126278
dc_aperture,bench_line_rate_mbps,520.06
dc_aperture,bench_locked_from_ns,35791
dc_aperture,bench_locked_to_ns,132425
dc_aperture,cell_area_um2,439743
dc_aperture,core_area_um2,1.02327e+06
dc_aperture,die_area_um2,1.02572e+06
dc_aperture,excepted_endpoints,364
dc_aperture,exceptions,7
dc_aperture,hold_slack_ns,0.05028
dc_aperture,max_delays_ns,7.692
dc_aperture,period_ns,7.692
dc_aperture,power_mw,61.9355
dc_aperture,setup_slack_ns,0.443006
dc_aperture,synth_cells,24259
dc_aperture,timed_endpoints,29557
dc_aperture,wire_length_um,1.23193e+06
maar_dc,bench_cycles,126278
maar_dc,bench_line_rate_mbps,520.06
maar_dc,bench_locked_from_ns,35791
maar_dc,bench_locked_to_ns,132425
maar_dc,cell_area_um2,312362
maar_dc,core_area_um2,4.69079e+06
maar_dc,die_area_um2,4.70742e+06
maar_dc,excepted_endpoints,472
maar_dc,exceptions,14
maar_dc,hold_slack_ns,0.096757
maar_dc,max_delays_ns,7.692
maar_dc,period_ns,7.692
maar_dc,power_mw,270.239
maar_dc,setup_slack_ns,0.32122
maar_dc,synth_cells,19343
maar_dc,timed_endpoints,17529
maar_dc,wire_length_um,1.3742e+06

name,figure,value
dc_aperture,bench_cycles,135326
dc_aperture,bench_line_rate_mbps,520.06
dc_aperture,bench_locked_from_ns,35791
dc_aperture,bench_locked_to_ns,132425
dc_aperture,cell_area_um2,439362
dc_aperture,core_area_um2,1.02159e+06
dc_aperture,die_area_um2,1.02403e+06
dc_aperture,excepted_endpoints,364
dc_aperture,exceptions,7
dc_aperture,hold_slack_ns,0.076871
dc_aperture,max_delays_ns,7.692
dc_aperture,period_ns,7.692
dc_aperture,power_mw,61.273
dc_aperture,setup_slack_ns,0.420185
dc_aperture,synth_cells,24325
dc_aperture,timed_endpoints,29815
dc_aperture,wire_length_um,1.22858e+06
maar_dc,bench_cycles,135326
maar_dc,bench_line_rate_mbps,520.06
maar_dc,bench_locked_from_ns,35791
maar_dc,bench_locked_to_ns,132425
maar_dc,cell_area_um2,325872
maar_dc,core_area_um2,4.70933e+06
maar_dc,die_area_um2,4.72445e+06
maar_dc,excepted_endpoints,472
maar_dc,exceptions,14
maar_dc,hold_slack_ns,0.102901
maar_dc,max_delays_ns,7.692
maar_dc,period_ns,7.692
maar_dc,power_mw,267.739
maar_dc,setup_slack_ns,0.161998
maar_dc,synth_cells,19876
maar_dc,timed_endpoints,18267
maar_dc,wire_length_um,1.37696e+06

name,figure,value
irc_part,bench_pixels_per_cycle,8
irc_part,bench_sweep_end_ns,831866
irc_part,bench_sweep_start_ns,544936
irc_part,cell_area_um2,734079
irc_part,core_area_um2,2.4914e+06
irc_part,die_area_um2,2.53991e+06
irc_part,excepted_endpoints,0
irc_part,exceptions,6
irc_part,hold_slack_ns,0.045915
irc_part,period_ns,8.695
irc_part,power_mw,35.1414
irc_part,setup_slack_ns,0.391349
irc_part,synth_cells,35551
irc_part,timed_endpoints,53724
irc_part,wire_length_um,2.75566e+06
irc_top,bench_pixels_per_cycle,8
irc_top,bench_sweep_end_ns,831866
irc_top,bench_sweep_start_ns,544936
irc_top,cell_area_um2,167703
irc_top,core_area_um2,1.71446e+07
irc_top,die_area_um2,1.72769e+07
irc_top,excepted_endpoints,3032
irc_top,exceptions,22
irc_top,hold_slack_ns,0.063419
irc_top,max_delays_ns,18.695
irc_top,period_ns,8.695
irc_top,power_mw,147.825
irc_top,setup_slack_ns,1.47323
irc_top,synth_cells,2812
irc_top,timed_endpoints,10794
irc_top,wire_length_um,2.07832e+06
irc_top_eco,bench_pixels_per_cycle,8
irc_top_eco,bench_sweep_end_ns,831866
irc_top_eco,bench_sweep_start_ns,544936
irc_top_eco,cell_area_um2,169570
irc_top_eco,core_area_um2,1.71446e+07
irc_top_eco,die_area_um2,1.72769e+07
irc_top_eco,excepted_endpoints,3042
irc_top_eco,exceptions,22
irc_top_eco,hold_slack_ns,0.063419
irc_top_eco,max_delays_ns,18.695
irc_top_eco,period_ns,8.695
irc_top_eco,power_mw,147.847
irc_top_eco,setup_slack_ns,1.30831
irc_top_eco,synth_cells,2872
irc_top_eco,timed_endpoints,10812
irc_top_eco,wire_length_um,2.1715e+06
irc_top_eco2,bench_pixels_per_cycle,8
irc_top_eco2,bench_sweep_end_ns,831866
irc_top_eco2,bench_sweep_start_ns,544936
irc_top_eco2,cell_area_um2,169570
irc_top_eco2,core_area_um2,1.71446e+07
irc_top_eco2,die_area_um2,1.72769e+07
irc_top_eco2,excepted_endpoints,3000
irc_top_eco2,exceptions,22
irc_top_eco2,hold_slack_ns,0.063419
irc_top_eco2,max_delays_ns,18.695
irc_top_eco2,period_ns,8.695
irc_top_eco2,power_mw,147.857
irc_top_eco2,setup_slack_ns,0.248041
irc_top_eco2,synth_cells,2904
irc_top_eco2,timed_endpoints,10737
irc_top_eco2,wire_length_um,2.19805e+06

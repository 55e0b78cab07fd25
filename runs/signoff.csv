name,figure,value
irc_part,bench_pixels_per_cycle,8
irc_part,bench_sweep_end_ns,831866
irc_part,bench_sweep_start_ns,544936
irc_part,cell_area_um2,777200
irc_part,core_area_um2,2.4914e+06
irc_part,die_area_um2,2.53991e+06
irc_part,excepted_endpoints,0
irc_part,exceptions,5
irc_part,hold_slack_ns,0.001069
irc_part,period_ns,8.695
irc_part,power_mw,15.6176
irc_part,setup_slack_ns,0.481384
irc_part,synth_cells,37986
irc_part,timed_endpoints,62954
irc_part,wire_length_um,2.88923e+06
irc_part_140,bench_pixels_per_cycle,8
irc_part_140,bench_sweep_end_ns,683516
irc_part_140,bench_sweep_start_ns,447836
irc_part_140,cell_area_um2,746413
irc_part_140,core_area_um2,2.4914e+06
irc_part_140,die_area_um2,2.53991e+06
irc_part_140,excepted_endpoints,0
irc_part_140,exceptions,5
irc_part_140,hold_slack_ns,0.031301
irc_part_140,period_ns,7.143
irc_part_140,power_mw,17.7441
irc_part_140,setup_slack_ns,0.121359
irc_part_140,synth_cells,36137
irc_part_140,timed_endpoints,60706
irc_part_140,wire_length_um,2.81388e+06
irc_top,bench_pixels_per_cycle,8
irc_top,bench_sweep_end_ns,831866
irc_top,bench_sweep_start_ns,544936
irc_top,cell_area_um2,175222
irc_top,core_area_um2,1.71446e+07
irc_top,die_area_um2,1.72769e+07
irc_top,excepted_endpoints,2988
irc_top,exceptions,22
irc_top,hold_slack_ns,0.099857
irc_top,max_delays_ns,18.695
irc_top,period_ns,8.695
irc_top,power_mw,68.7654
irc_top,setup_slack_ns,1.36671
irc_top,synth_cells,2765
irc_top,timed_endpoints,10617
irc_top,wire_length_um,2.09911e+06
irc_top_eco,bench_pixels_per_cycle,8
irc_top_eco,bench_sweep_end_ns,831866
irc_top_eco,bench_sweep_start_ns,544936
irc_top_eco,cell_area_um2,169461
irc_top_eco,core_area_um2,1.71446e+07
irc_top_eco,die_area_um2,1.72769e+07
irc_top_eco,excepted_endpoints,3066
irc_top_eco,exceptions,22
irc_top_eco,hold_slack_ns,0.068032
irc_top_eco,max_delays_ns,18.695
irc_top_eco,period_ns,8.695
irc_top_eco,power_mw,62.1432
irc_top_eco,setup_slack_ns,1.9351
irc_top_eco,synth_cells,2693
irc_top_eco,timed_endpoints,10839
irc_top_eco,wire_length_um,2.17382e+06
irc_top_eco2,bench_pixels_per_cycle,8
irc_top_eco2,bench_sweep_end_ns,831866
irc_top_eco2,bench_sweep_start_ns,544936
irc_top_eco2,cell_area_um2,169461
irc_top_eco2,core_area_um2,1.71446e+07
irc_top_eco2,die_area_um2,1.72769e+07
irc_top_eco2,excepted_endpoints,3022
irc_top_eco2,exceptions,22
irc_top_eco2,hold_slack_ns,0.067832
irc_top_eco2,max_delays_ns,18.695
irc_top_eco2,period_ns,8.695
irc_top_eco2,power_mw,62.1575
irc_top_eco2,setup_slack_ns,1.27731
irc_top_eco2,synth_cells,2709
irc_top_eco2,timed_endpoints,10763
irc_top_eco2,wire_length_um,2.19932e+06

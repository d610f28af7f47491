name,figure,value
rsmp-base,bench_lane_msps,80
rsmp-base,bench_points_per_cycle,0.998
rsmp-base,cell_area_um2,610927
rsmp-base,core_area_um2,5.8612e+06
rsmp-base,die_area_um2,6.05224e+06
rsmp-base,excepted_endpoints,2894
rsmp-base,exceptions,24
rsmp-base,hold_slack_ns,0.110678
rsmp-base,max_delays_ns,65.62
rsmp-base,period_ns,9.62
rsmp-base,power_mw,220.005
rsmp-base,setup_slack_ns,0.551176
rsmp-base,synth_cells,44795
rsmp-base,timed_endpoints,38943
rsmp-base,wire_length_um,3.5648e+06

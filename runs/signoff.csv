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
rsmp-eco1,bench_lane_msps,80
rsmp-eco1,bench_points_per_cycle,0.998
rsmp-eco1,cell_area_um2,613297
rsmp-eco1,core_area_um2,5.8612e+06
rsmp-eco1,die_area_um2,6.05224e+06
rsmp-eco1,excepted_endpoints,2894
rsmp-eco1,exceptions,24
rsmp-eco1,hold_slack_ns,0.110639
rsmp-eco1,max_delays_ns,65.62
rsmp-eco1,period_ns,9.62
rsmp-eco1,power_mw,220.182
rsmp-eco1,setup_slack_ns,0.463176
rsmp-eco1,synth_cells,44514
rsmp-eco1,timed_endpoints,38975
rsmp-eco1,wire_length_um,3.57037e+06
rsmp-eco2,bench_lane_msps,80
rsmp-eco2,bench_points_per_cycle,0.998
rsmp-eco2,cell_area_um2,614872
rsmp-eco2,core_area_um2,5.8612e+06
rsmp-eco2,die_area_um2,6.05224e+06
rsmp-eco2,excepted_endpoints,2908
rsmp-eco2,exceptions,24
rsmp-eco2,hold_slack_ns,0.107317
rsmp-eco2,max_delays_ns,65.62
rsmp-eco2,period_ns,9.62
rsmp-eco2,power_mw,220.421
rsmp-eco2,setup_slack_ns,0.442499
rsmp-eco2,synth_cells,44677
rsmp-eco2,timed_endpoints,39005
rsmp-eco2,wire_length_um,3.62353e+06
rsmp-eco3,bench_lane_msps,80
rsmp-eco3,bench_points_per_cycle,0.998
rsmp-eco3,cell_area_um2,615754
rsmp-eco3,core_area_um2,5.8612e+06
rsmp-eco3,die_area_um2,6.05224e+06
rsmp-eco3,excepted_endpoints,2908
rsmp-eco3,exceptions,24
rsmp-eco3,hold_slack_ns,0.107577
rsmp-eco3,max_delays_ns,65.62
rsmp-eco3,period_ns,9.62
rsmp-eco3,power_mw,220.458
rsmp-eco3,setup_slack_ns,0.186437
rsmp-eco3,synth_cells,44783
rsmp-eco3,timed_endpoints,39005
rsmp-eco3,wire_length_um,3.63373e+06
rsmp-eco4,bench_lane_msps,80
rsmp-eco4,bench_points_per_cycle,0.998
rsmp-eco4,cell_area_um2,616012
rsmp-eco4,core_area_um2,5.8612e+06
rsmp-eco4,die_area_um2,6.05224e+06
rsmp-eco4,excepted_endpoints,2912
rsmp-eco4,exceptions,24
rsmp-eco4,hold_slack_ns,0.0801
rsmp-eco4,max_delays_ns,65.62
rsmp-eco4,period_ns,9.62
rsmp-eco4,power_mw,220.478
rsmp-eco4,setup_slack_ns,0.009587
rsmp-eco4,synth_cells,44939
rsmp-eco4,timed_endpoints,39017
rsmp-eco4,wire_length_um,3.63759e+06
rsmp-eco5,bench_lane_msps,80
rsmp-eco5,bench_points_per_cycle,0.998
rsmp-eco5,cell_area_um2,611185
rsmp-eco5,core_area_um2,5.8612e+06
rsmp-eco5,die_area_um2,6.05224e+06
rsmp-eco5,excepted_endpoints,2898
rsmp-eco5,exceptions,24
rsmp-eco5,hold_slack_ns,0.081553
rsmp-eco5,max_delays_ns,65.62
rsmp-eco5,period_ns,9.62
rsmp-eco5,power_mw,220.023
rsmp-eco5,setup_slack_ns,0.37554
rsmp-eco5,synth_cells,44490
rsmp-eco5,timed_endpoints,38955
rsmp-eco5,wire_length_um,3.56877e+06
rsmp-eco6,bench_lane_msps,80
rsmp-eco6,bench_points_per_cycle,0.998
rsmp-eco6,cell_area_um2,607972
rsmp-eco6,core_area_um2,5.8612e+06
rsmp-eco6,die_area_um2,6.05224e+06
rsmp-eco6,excepted_endpoints,2918
rsmp-eco6,exceptions,24
rsmp-eco6,hold_slack_ns,0.117614
rsmp-eco6,max_delays_ns,65.62
rsmp-eco6,period_ns,9.62
rsmp-eco6,power_mw,218.304
rsmp-eco6,setup_slack_ns,0.329835
rsmp-eco6,synth_cells,44850
rsmp-eco6,timed_endpoints,39020
rsmp-eco6,wire_length_um,3.6366e+06
rsmp-eco7,bench_lane_msps,80
rsmp-eco7,bench_points_per_cycle,0.998
rsmp-eco7,cell_area_um2,596386
rsmp-eco7,core_area_um2,5.8612e+06
rsmp-eco7,die_area_um2,6.05224e+06
rsmp-eco7,excepted_endpoints,2904
rsmp-eco7,exceptions,24
rsmp-eco7,hold_slack_ns,0.077282
rsmp-eco7,max_delays_ns,65.62
rsmp-eco7,period_ns,9.62
rsmp-eco7,power_mw,216.076
rsmp-eco7,setup_slack_ns,0.297508
rsmp-eco7,synth_cells,44399
rsmp-eco7,timed_endpoints,38958
rsmp-eco7,wire_length_um,3.50959e+06

name,figure,value
swath_deskew,bench_column_cycles,4
swath_deskew,bench_lanes,2
swath_deskew,bench_line_start_cycles,4
swath_deskew,cell_area_um2,831813
swath_deskew,core_area_um2,2.599e+06
swath_deskew,die_area_um2,2.64923e+06
swath_deskew,excepted_endpoints,8378
swath_deskew,exceptions,10
swath_deskew,hold_slack_ns,0.124073
swath_deskew,lane_column_cycles,8
swath_deskew,max_delays_ns,48.695
swath_deskew,period_ns,8.695
swath_deskew,power_mw,39.0745
swath_deskew,setup_slack_ns,0.35866
swath_deskew,synth_cells,42813
swath_deskew,timed_endpoints,41025
swath_deskew,wire_length_um,3.07117e+06
swath_deskew_eco_logic,bench_column_cycles,4
swath_deskew_eco_logic,bench_lanes,2
swath_deskew_eco_logic,bench_line_start_cycles,4
swath_deskew_eco_logic,cell_area_um2,865222
swath_deskew_eco_logic,core_area_um2,2.599e+06
swath_deskew_eco_logic,die_area_um2,2.64923e+06
swath_deskew_eco_logic,excepted_endpoints,8380
swath_deskew_eco_logic,exceptions,9
swath_deskew_eco_logic,hold_slack_ns,0.110616
swath_deskew_eco_logic,lane_column_cycles,8
swath_deskew_eco_logic,max_delays_ns,48.695
swath_deskew_eco_logic,period_ns,8.695
swath_deskew_eco_logic,power_mw,53.6239
swath_deskew_eco_logic,setup_slack_ns,0.427349
swath_deskew_eco_logic,synth_cells,47298
swath_deskew_eco_logic,timed_endpoints,40099
swath_deskew_eco_logic,wire_length_um,3.16547e+06
swath_deskew_eco_revision,bench_column_cycles,4
swath_deskew_eco_revision,bench_lanes,2
swath_deskew_eco_revision,bench_line_start_cycles,4
swath_deskew_eco_revision,cell_area_um2,865222
swath_deskew_eco_revision,core_area_um2,2.599e+06
swath_deskew_eco_revision,die_area_um2,2.64923e+06
swath_deskew_eco_revision,excepted_endpoints,8380
swath_deskew_eco_revision,exceptions,9
swath_deskew_eco_revision,hold_slack_ns,0.110616
swath_deskew_eco_revision,lane_column_cycles,8
swath_deskew_eco_revision,max_delays_ns,48.695
swath_deskew_eco_revision,period_ns,8.695
swath_deskew_eco_revision,power_mw,53.6237
swath_deskew_eco_revision,setup_slack_ns,0.427349
swath_deskew_eco_revision,synth_cells,47349
swath_deskew_eco_revision,timed_endpoints,40097
swath_deskew_eco_revision,wire_length_um,3.16476e+06
swath_deskew_gating,bench_column_cycles,4
swath_deskew_gating,bench_lanes,2
swath_deskew_gating,bench_line_start_cycles,4
swath_deskew_gating,cell_area_um2,836516
swath_deskew_gating,core_area_um2,2.599e+06
swath_deskew_gating,die_area_um2,2.64923e+06
swath_deskew_gating,excepted_endpoints,8362
swath_deskew_gating,exceptions,9
swath_deskew_gating,hold_slack_ns,0.133216
swath_deskew_gating,lane_column_cycles,8
swath_deskew_gating,max_delays_ns,48.695
swath_deskew_gating,period_ns,8.695
swath_deskew_gating,power_mw,41.9504
swath_deskew_gating,setup_slack_ns,0.406765
swath_deskew_gating,synth_cells,42349
swath_deskew_gating,timed_endpoints,41020
swath_deskew_gating,wire_length_um,3.11203e+06

name,figure,value
swath_deskew,bench_column_cycles,4
swath_deskew,bench_lanes,2
swath_deskew,bench_line_start_cycles,4
swath_deskew,cell_area_um2,865222
swath_deskew,core_area_um2,2.599e+06
swath_deskew,die_area_um2,2.64923e+06
swath_deskew,excepted_endpoints,8380
swath_deskew,exceptions,9
swath_deskew,hold_slack_ns,0.110616
swath_deskew,lane_column_cycles,8
swath_deskew,max_delays_ns,48.695
swath_deskew,period_ns,8.695
swath_deskew,power_mw,53.6237
swath_deskew,setup_slack_ns,0.427349
swath_deskew,synth_cells,47322
swath_deskew,timed_endpoints,40097
swath_deskew,wire_length_um,3.16476e+06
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

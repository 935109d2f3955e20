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

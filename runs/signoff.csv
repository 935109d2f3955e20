name,figure,value
swath_deskew,bench_column_cycles,4
swath_deskew,bench_lanes,2
swath_deskew,bench_line_start_cycles,4
swath_deskew,cell_area_um2,854229
swath_deskew,core_area_um2,2.599e+06
swath_deskew,die_area_um2,2.64923e+06
swath_deskew,excepted_endpoints,8827
swath_deskew,exceptions,10
swath_deskew,hold_slack_ns,0.133467
swath_deskew,lane_column_cycles,8
swath_deskew,max_delays_ns,48.695
swath_deskew,period_ns,8.695
swath_deskew,power_mw,41.4079
swath_deskew,setup_slack_ns,0.819139
swath_deskew,synth_cells,41662
swath_deskew,timed_endpoints,44284
swath_deskew,wire_length_um,3.20055e+06
swath_deskew_1024x64,bench_column_cycles,4
swath_deskew_1024x64,bench_lanes,2
swath_deskew_1024x64,bench_line_start_cycles,4
swath_deskew_1024x64,cell_area_um2,809593
swath_deskew_1024x64,core_area_um2,2.35729e+06
swath_deskew_1024x64,die_area_um2,2.40525e+06
swath_deskew_1024x64,excepted_endpoints,8771
swath_deskew_1024x64,exceptions,10
swath_deskew_1024x64,hold_slack_ns,0.134539
swath_deskew_1024x64,lane_column_cycles,8
swath_deskew_1024x64,max_delays_ns,48.695
swath_deskew_1024x64,period_ns,8.695
swath_deskew_1024x64,power_mw,42.2283
swath_deskew_1024x64,setup_slack_ns,0.257858
swath_deskew_1024x64,synth_cells,39751
swath_deskew_1024x64,timed_endpoints,42678
swath_deskew_1024x64,wire_length_um,2.51505e+06
swath_deskew_125,bench_column_cycles,4
swath_deskew_125,bench_lanes,2
swath_deskew_125,bench_line_start_cycles,4
swath_deskew_125,cell_area_um2,854229
swath_deskew_125,core_area_um2,2.599e+06
swath_deskew_125,die_area_um2,2.64923e+06
swath_deskew_125,excepted_endpoints,8827
swath_deskew_125,exceptions,10
swath_deskew_125,hold_slack_ns,0.133467
swath_deskew_125,lane_column_cycles,8
swath_deskew_125,max_delays_ns,48
swath_deskew_125,period_ns,8
swath_deskew_125,power_mw,44.9603
swath_deskew_125,setup_slack_ns,0.124139
swath_deskew_125,synth_cells,41662
swath_deskew_125,timed_endpoints,44284
swath_deskew_125,wire_length_um,3.20055e+06
swath_deskew_eco_enable,bench_column_cycles,4
swath_deskew_eco_enable,bench_lanes,2
swath_deskew_eco_enable,bench_line_start_cycles,4
swath_deskew_eco_enable,cell_area_um2,854229
swath_deskew_eco_enable,core_area_um2,2.599e+06
swath_deskew_eco_enable,die_area_um2,2.64923e+06
swath_deskew_eco_enable,excepted_endpoints,8827
swath_deskew_eco_enable,exceptions,10
swath_deskew_eco_enable,hold_slack_ns,0.133467
swath_deskew_eco_enable,lane_column_cycles,8
swath_deskew_eco_enable,max_delays_ns,48.695
swath_deskew_eco_enable,period_ns,8.695
swath_deskew_eco_enable,power_mw,41.408
swath_deskew_eco_enable,setup_slack_ns,0.819139
swath_deskew_eco_enable,synth_cells,41615
swath_deskew_eco_enable,timed_endpoints,44284
swath_deskew_eco_enable,wire_length_um,3.20078e+06
swath_deskew_eco_enable_125,bench_column_cycles,4
swath_deskew_eco_enable_125,bench_lanes,2
swath_deskew_eco_enable_125,bench_line_start_cycles,4
swath_deskew_eco_enable_125,cell_area_um2,854229
swath_deskew_eco_enable_125,core_area_um2,2.599e+06
swath_deskew_eco_enable_125,die_area_um2,2.64923e+06
swath_deskew_eco_enable_125,excepted_endpoints,8827
swath_deskew_eco_enable_125,exceptions,10
swath_deskew_eco_enable_125,hold_slack_ns,0.133467
swath_deskew_eco_enable_125,lane_column_cycles,8
swath_deskew_eco_enable_125,max_delays_ns,48
swath_deskew_eco_enable_125,period_ns,8
swath_deskew_eco_enable_125,power_mw,44.9604
swath_deskew_eco_enable_125,setup_slack_ns,0.124139
swath_deskew_eco_enable_125,synth_cells,41615
swath_deskew_eco_enable_125,timed_endpoints,44284
swath_deskew_eco_enable_125,wire_length_um,3.20078e+06
swath_deskew_eco_hold,bench_column_cycles,4
swath_deskew_eco_hold,bench_lanes,2
swath_deskew_eco_hold,bench_line_start_cycles,4
swath_deskew_eco_hold,cell_area_um2,854229
swath_deskew_eco_hold,core_area_um2,2.599e+06
swath_deskew_eco_hold,die_area_um2,2.64923e+06
swath_deskew_eco_hold,excepted_endpoints,8827
swath_deskew_eco_hold,exceptions,10
swath_deskew_eco_hold,hold_slack_ns,0.133467
swath_deskew_eco_hold,lane_column_cycles,8
swath_deskew_eco_hold,max_delays_ns,48.695
swath_deskew_eco_hold,period_ns,8.695
swath_deskew_eco_hold,power_mw,41.4127
swath_deskew_eco_hold,setup_slack_ns,0.819139
swath_deskew_eco_hold,synth_cells,41662
swath_deskew_eco_hold,timed_endpoints,44284
swath_deskew_eco_hold,wire_length_um,3.2008e+06
swath_deskew_eco_hold_125,bench_column_cycles,4
swath_deskew_eco_hold_125,bench_lanes,2
swath_deskew_eco_hold_125,bench_line_start_cycles,4
swath_deskew_eco_hold_125,cell_area_um2,854229
swath_deskew_eco_hold_125,core_area_um2,2.599e+06
swath_deskew_eco_hold_125,die_area_um2,2.64923e+06
swath_deskew_eco_hold_125,excepted_endpoints,8827
swath_deskew_eco_hold_125,exceptions,10
swath_deskew_eco_hold_125,hold_slack_ns,0.133467
swath_deskew_eco_hold_125,lane_column_cycles,8
swath_deskew_eco_hold_125,max_delays_ns,48
swath_deskew_eco_hold_125,period_ns,8
swath_deskew_eco_hold_125,power_mw,44.9655
swath_deskew_eco_hold_125,setup_slack_ns,0.124139
swath_deskew_eco_hold_125,synth_cells,41662
swath_deskew_eco_hold_125,timed_endpoints,44284
swath_deskew_eco_hold_125,wire_length_um,3.2008e+06
swath_deskew_eco_logic,bench_column_cycles,4
swath_deskew_eco_logic,bench_lanes,2
swath_deskew_eco_logic,bench_line_start_cycles,4
swath_deskew_eco_logic,cell_area_um2,854229
swath_deskew_eco_logic,core_area_um2,2.599e+06
swath_deskew_eco_logic,die_area_um2,2.64923e+06
swath_deskew_eco_logic,excepted_endpoints,8827
swath_deskew_eco_logic,exceptions,10
swath_deskew_eco_logic,hold_slack_ns,0.133467
swath_deskew_eco_logic,lane_column_cycles,8
swath_deskew_eco_logic,max_delays_ns,48.695
swath_deskew_eco_logic,period_ns,8.695
swath_deskew_eco_logic,power_mw,41.4082
swath_deskew_eco_logic,setup_slack_ns,0.819139
swath_deskew_eco_logic,synth_cells,41557
swath_deskew_eco_logic,timed_endpoints,44286
swath_deskew_eco_logic,wire_length_um,3.20125e+06
swath_deskew_eco_logic_125,bench_column_cycles,4
swath_deskew_eco_logic_125,bench_lanes,2
swath_deskew_eco_logic_125,bench_line_start_cycles,4
swath_deskew_eco_logic_125,cell_area_um2,854229
swath_deskew_eco_logic_125,core_area_um2,2.599e+06
swath_deskew_eco_logic_125,die_area_um2,2.64923e+06
swath_deskew_eco_logic_125,excepted_endpoints,8827
swath_deskew_eco_logic_125,exceptions,10
swath_deskew_eco_logic_125,hold_slack_ns,0.133467
swath_deskew_eco_logic_125,lane_column_cycles,8
swath_deskew_eco_logic_125,max_delays_ns,48
swath_deskew_eco_logic_125,period_ns,8
swath_deskew_eco_logic_125,power_mw,44.9605
swath_deskew_eco_logic_125,setup_slack_ns,0.124139
swath_deskew_eco_logic_125,synth_cells,41557
swath_deskew_eco_logic_125,timed_endpoints,44286
swath_deskew_eco_logic_125,wire_length_um,3.20125e+06
swath_deskew_eco_revision,bench_column_cycles,4
swath_deskew_eco_revision,bench_lanes,2
swath_deskew_eco_revision,bench_line_start_cycles,4
swath_deskew_eco_revision,cell_area_um2,854229
swath_deskew_eco_revision,core_area_um2,2.599e+06
swath_deskew_eco_revision,die_area_um2,2.64923e+06
swath_deskew_eco_revision,excepted_endpoints,8827
swath_deskew_eco_revision,exceptions,10
swath_deskew_eco_revision,hold_slack_ns,0.133467
swath_deskew_eco_revision,lane_column_cycles,8
swath_deskew_eco_revision,max_delays_ns,48.695
swath_deskew_eco_revision,period_ns,8.695
swath_deskew_eco_revision,power_mw,41.4079
swath_deskew_eco_revision,setup_slack_ns,0.819139
swath_deskew_eco_revision,synth_cells,41528
swath_deskew_eco_revision,timed_endpoints,44284
swath_deskew_eco_revision,wire_length_um,3.20055e+06
swath_deskew_eco_revision_125,bench_column_cycles,4
swath_deskew_eco_revision_125,bench_lanes,2
swath_deskew_eco_revision_125,bench_line_start_cycles,4
swath_deskew_eco_revision_125,cell_area_um2,854229
swath_deskew_eco_revision_125,core_area_um2,2.599e+06
swath_deskew_eco_revision_125,die_area_um2,2.64923e+06
swath_deskew_eco_revision_125,excepted_endpoints,8827
swath_deskew_eco_revision_125,exceptions,10
swath_deskew_eco_revision_125,hold_slack_ns,0.133467
swath_deskew_eco_revision_125,lane_column_cycles,8
swath_deskew_eco_revision_125,max_delays_ns,48
swath_deskew_eco_revision_125,period_ns,8
swath_deskew_eco_revision_125,power_mw,44.9603
swath_deskew_eco_revision_125,setup_slack_ns,0.124139
swath_deskew_eco_revision_125,synth_cells,41528
swath_deskew_eco_revision_125,timed_endpoints,44284
swath_deskew_eco_revision_125,wire_length_um,3.20055e+06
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

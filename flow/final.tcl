# Final views

source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
open_stage 10_route
set block [ord::get_db_block]

# Check the routed block once more before the views are written
check_placement
check_antennas
global_connect

save_stage 11_final

# Write the netlists without the fill cells, which have no function
write_verilog -remove_cells $fill_cells [stage_file 11_final v]
write_verilog -include_pwr_gnd -remove_cells $fill_cells [stage_file 11_final_power v]
write_sdc [stage_file 11_final sdc]

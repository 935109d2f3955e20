# Detailed route

source [file join [file dirname [info script]] load.tcl]
open_stage 9_groute 1 {slow fast}
apply_rules
set_thread_count $route_threads

# Fill the rows with plain fill cells before routing, since decap cells break the kit's Metal1 spacing
filler_placement $fill_cells
global_connect
check_placement

detailed_route -output_drc [stage_file 10_route_drc rpt] -verbose 1
check_antennas -report_file [stage_file 10_route_antenna rpt]

save_stage 10_route

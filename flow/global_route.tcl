# Global route

source [file join [file dirname [info script]] load.tcl]
open_stage 8_cts 1 {slow fast}
apply_rules
set block [ord::get_db_block]
set_wire_estimates

# Add a Metal5 track at the centre of every slot between reserved tracks. A clock wire there keeps
# double spacing to the reserved tracks, which no regular track beside one can.
set layer [tech_layer $reserved_layer]
set grid [$block findTrackGrid $layer]
set tracks [$grid getGridY]
set period [expr {$reserved_every * [$layer getPitch]}]
set slot_origin [expr {[lindex $tracks 0] + $period / 2}]
set slot_count [expr {([lindex $tracks end] - $slot_origin) / $period + 1}]
$grid addGridPatternY $slot_origin $slot_count $period
puts [format "%s: %d slot-centre tracks from %.3f um, %.2f um apart" $reserved_layer $slot_count \
    [microns $slot_origin] [microns $period]]

# Keep back capacity on the crowded lower layers
foreach {name adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $name $adjustment
}

global_route -congestion_report_file [stage_file 9_groute_congestion rpt] -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair antennas on the global routes, then what the routes did to timing, and route the changes again
global_route -start_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
check_antennas

report_tns
report_tns -min
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

save_stage 9_groute

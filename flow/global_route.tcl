# Global route

source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
open_stage 8_cts 1 {slow fast}
apply_rules
release_test_mode
set block [ord::get_db_block]
set_wire_estimates

# Estimate wires from the extraction rules, since the layers' own values read a long wire's load a third low
set_extraction_rules_file $extraction_rules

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
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {capacitance slew fanout} -digits 3

# Repair antennas on the global routes, then what the routes did to timing, and route the changes again
global_route -start_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin
repair_timing -setup -setup_margin $route_setup_margin -hold -hold_margin $hold_margin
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

# Route the clock nets above the leaves once more on their own, so that congestion in the column gap and
# the strips cannot push them off the clock layers, and keep those routes for the detailed router
set upper [upper_clock_nets]
set aside [set_aside_except $upper]
global_route
set plans {}
foreach net $upper {
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested] [$guide isConnectedToTerm]]
    }
    dict set plans $net $guides
}
bring_back $aside
global_route -congestion_report_file [stage_file 9_groute_congestion rpt]
foreach net $upper {
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    foreach plan [dict get $plans $net] {
        lassign $plan layer via_layer x1 y1 x2 y2 congested to_term
        set box [odb::Rect]
        $box init $x1 $y1 $x2 $y2
        set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
        $guide setIsConnectedToTerm $to_term
    }
}
puts "[llength $upper] clock nets above the leaves routed on their own"

save_stage 9_groute

# Detailed route

source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
open_stage 9_groute 1 {slow fast}
apply_rules
set block [ord::get_db_block]
set_thread_count $route_threads

# Fill the rows with plain fill cells before routing, since decap cells break the kit's Metal1 spacing
filler_placement $fill_cells
global_connect
check_placement

# Stand in for the chip's routes with wires on the reserved tracks while the block is routed, so that
# the clock nets keep their rule's double spacing to them. The wires take the place of the blockages,
# which come back, and the wires out, before saving.
set layer [tech_layer $reserved_layer]
set die [$block getDieArea]
set chip_routes [odb::dbNet_create $block chip_reserved_tracks]
$chip_routes setSpecial
set chip_wire [odb::dbSWire_create $chip_routes ROUTED]
set reserved_boxes {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend reserved_boxes $corners
        odb::dbSBox_create $chip_wire $layer {*}$corners STRIPE
        odb::dbObstruction_destroy $obstruction
    }
}
puts "[llength $reserved_boxes] reserved tracks drawn for the route"

# Route the clock nets above the leaves first, alone and on the clock layers, then everything else
# around them
set upper [upper_clock_nets]
set aside [set_aside_except $upper]
detailed_route -bottom_routing_layer [lindex $clock_layers 0] -top_routing_layer [lindex $clock_layers end] \
    -output_drc [stage_file 10_route_clock_drc rpt] -verbose 1
bring_back $aside
puts "[llength $upper] clock nets above the leaves routed first"

# Route the signals around the clock nets above the leaves, which stay as they are
route_around_clocks $upper [stage_file 10_route_drc rpt]

# Route again, on the clock layers, the clock nets that the signals pushed below them away from their
# cells, with every other net set aside as it is. A neighbour that had to make way would otherwise be
# routed on the clock layers too, away from its pins.
set low {}
foreach net $upper {
    if {[low_clock_shapes $net [dbu 2.0]]} {
        lappend low $net
    }
}
puts "[llength $low] clock nets with wire below the clock layers: [lmap net $low {$net getName}]"
if {[llength $low]} {
    foreach net $low {
        odb::dbWire_destroy [$net getWire]
    }
    set aside [set_aside_except $low]
    detailed_route -bottom_routing_layer [lindex $clock_layers 0] -top_routing_layer [lindex $clock_layers end] \
        -output_drc [stage_file 10_route_clock_drc rpt] -verbose 1
    bring_back $aside
    set left 0
    foreach net $low {
        incr left [low_clock_shapes $net [dbu 2.0]]
    }
    puts "clock shapes below the clock layers after the second route: $left"
}
# Route again the clock nets with a shape on the reserved layer within double spacing of a reserved track,
# with that stretch of the track widened by one spacing for the route. A via pad wider than the clock
# rule's wire can land there where the router finds no via of the rule.
set spacing [$layer getSpacing]
set track_centres [lsort -integer [lmap corners $reserved_boxes { expr {([lindex $corners 1] + [lindex $corners 3]) / 2} }]]
set track_half [expr {([lindex [lindex $reserved_boxes 0] 3] - [lindex [lindex $reserved_boxes 0] 1]) / 2}]
set track_first [lindex $track_centres 0]
set track_period [expr {[lindex $track_centres 1] - $track_first}]
set stretch [dbu 10.0]
proc near_tracks {nets} {
    global layer spacing track_first track_period track_half stretch
    set near {}
    set boxes {}
    foreach net $nets {
        set found 0
        foreach shape [net_shapes $net] {
            lassign $shape shape_layer x1 y1 x2 y2
            if {$shape_layer ne $layer} {
                continue
            }
            set index [expr {int(floor(double(($y1 + $y2) / 2 - $track_first) / $track_period + 0.5))}]
            set centre [expr {$track_first + $index * $track_period}]
            if {$y1 < $centre + $track_half + 2 * $spacing && $y2 > $centre - $track_half - 2 * $spacing} {
                lappend boxes [list [expr {$x1 - $stretch}] [expr {$centre - $track_half - $spacing}] \
                    [expr {$x2 + $stretch}] [expr {$centre + $track_half + $spacing}]]
                set found 1
            }
        }
        if {$found} {
            lappend near $net
        }
    }
    return [list $near $boxes]
}
lassign [near_tracks $upper] near stretches
puts "[llength $near] clock nets within double spacing of a reserved track: [lmap net $near {$net getName}]"
if {[llength $near]} {
    foreach net $near {
        odb::dbWire_destroy [$net getWire]
    }
    set widened [lmap box $stretches { odb::dbObstruction_create $block $layer {*}$box }]
    set aside [set_aside_except $near]
    detailed_route -bottom_routing_layer [lindex $clock_layers 0] -top_routing_layer [lindex $clock_layers end] \
        -output_drc [stage_file 10_route_clock_drc rpt] -verbose 1
    bring_back $aside
    foreach obstruction $widened {
        odb::dbObstruction_destroy $obstruction
    }

    # Route on the lower clock layer alone any net that still comes that near, which keeps it off the
    # reserved layer altogether
    set still [lindex [near_tracks $near] 0]
    puts "[llength $still] clock nets still that near, routed on [lindex $clock_layers 0] alone: [lmap net $still {$net getName}]"
    if {[llength $still]} {
        foreach net $still {
            odb::dbWire_destroy [$net getWire]
        }
        set aside [set_aside_except $still]
        detailed_route -bottom_routing_layer [lindex $clock_layers 0] -top_routing_layer [lindex $clock_layers 0] \
            -output_drc [stage_file 10_route_clock_drc rpt] -verbose 1
        bring_back $aside
    }
}

detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
    -check_only -output_drc [stage_file 10_route_drc rpt]

odb::dbNet_destroy $chip_routes
foreach corners $reserved_boxes {
    odb::dbObstruction_create $block $layer {*}$corners
}
check_antennas -report_file [stage_file 10_route_antenna rpt]

save_stage 10_route

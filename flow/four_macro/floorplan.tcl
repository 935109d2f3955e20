# Four-macro floorplan

source [file join [file dirname [info script]] .. load.tcl]
open_stage ""
set block [ord::get_db_block]
set db [ord::get_db]

# List the swath buffer macros
set macros [swath_macros]
foreach entry [lsort -index 1 -integer [lsort -index 2 -integer $macros]] {
    lassign $entry inst bank lane
    puts [format "macro bank %d lane %d: %s" $bank $lane [$inst getName]]
}
set sram [$db findMaster $sram_master]
set macro_width [microns [$sram getWidth]]
set macro_height [microns [$sram getHeight]]

# Take the row and site sizes from the scan flop
set scan_master [$db findMaster $scan_flop]
set site [$scan_master getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}
proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Sum the cell area of each region, counting every flop at the scan flop's size. Every unit of a lane,
# the shared channel units and the read capture registers count in the channel.
set flops [flop_cells]
set scan_area [master_area $scan_master]
set area [dict create west 0.0 east 0.0 channel 0.0]
set unit_area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set cell_area [expr {[dict exists $flops [$master getName]] ? $scan_area : [master_area $master]}]
    set name [string map {\\ ""} [$inst getName]]
    foreach {pattern region divisor} $unit_regions {
        if {[regexp $pattern $name]} {
            break
        }
    }
    if {![dict exists $unit_area $pattern]} {
        dict set unit_area $pattern 0.0
    }
    dict set unit_area $pattern [expr {[dict get $unit_area $pattern] + $cell_area}]
    if {$region in {lane channel centre held}} {
        set region channel
    }
    dict set area $region [expr {[dict get $area $region] + $cell_area}]
}
set cell_area [tcl::mathop::+ {*}[dict values $area]]
foreach {pattern region divisor} $unit_regions {
    if {[dict exists $unit_area $pattern]} {
        puts [format "cell area %-52s %-7s %10.0f um2" $pattern $region [dict get $unit_area $pattern]]
    }
}
dict for {region value} $area {
    puts [format "cell area %-9s %10.0f um2" $region $value]
}
puts [format "cell area total     %10.0f um2 (flops at %s)" $cell_area $scan_flop]

# Size the regions: a frozen outline file, the planned outline, or the unit areas
set outline [expr {[info exists ::env(PNR_OUTLINE)] ? $::env(PNR_OUTLINE) : "sized"}]
set column_span [expr {2 * $macro_width + $column_gap}]
set macro_rows [expr {2 * $macro_height}]
if {[file isfile $outline]} {
    source $outline
} elseif {$outline eq "planned"} {
    set regions $planned_regions
} else {
    # Leave the column gap beside both macro rows to no unit, then give every region the same density so
    # that the whole core meets the target
    set overhead [expr {$column_gap * $macro_rows}]
    set density [expr {$cell_area / ($cell_area / ($utilization_target / 100.0) - $overhead)}]
    set regions [dict create channel [expr {[dict get $area channel] / ($density * $column_span)}]]
    set height [expr {$macro_rows + [dict get $regions channel]}]
    foreach strip {west east} {
        dict set regions $strip [expr {[dict get $area $strip] / ($density * $height)}]
    }
    puts [format "region density %.1f%%" [expr {100.0 * $density}]]
}
dict for {region least} $least_regions {
    if {[dict get $regions $region] < $least} {
        puts "region $region held at its least size of $least um"
        dict set regions $region $least
    }
}

# Put the regions on the row and site grid
set west [snap [dict get $regions west] $site_width]
set macro_x0 $west
set macro_x1 [snap [expr {$west + $macro_width + $column_gap}] $site_width]
set core_width [snap_up [expr {$macro_x1 + $macro_width + [dict get $regions east]}] $site_width]
set east [expr {$core_width - $macro_x1 - $macro_width}]
set core_height [snap_up [expr {$macro_rows + [dict get $regions channel]}] $row_height]
set channel [expr {$core_height - $macro_rows}]
set gap [expr {$macro_x1 - $macro_x0 - $macro_width}]

# Record the outline so that it can be frozen
set record [open [stage_file outline tcl] w]
puts $record [format "set regions {west %.2f east %.2f channel %.2f}" $west $east $channel]
close $record

# Make the die and core with the rows
set margin_x [snap_up $core_margin $site_width]
set margin_y [snap_up $core_margin $row_height]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set free_area [expr {$core_width * $core_height - $macro_count * $macro_width * $macro_height}]
puts [format "outline %s: core %.2f x %.2f um (ratio %.2f), die %.2f x %.2f um (%.0f um2)" $outline \
    $core_width $core_height [expr {$core_width / $core_height}] $die_width $die_height \
    [expr {$die_width * $die_height}]]
puts [format "regions: west strip %.2f, column gap %.2f, east strip %.2f, channel %.2f um" $west $gap $east $channel]
puts [format "free core area %.0f um2, expected utilization %.1f%%" $free_area [expr {100.0 * $cell_area / $free_area}]]
dict for {region value} $area {
    if {$region eq "channel"} {
        set region_area [expr {$channel * $column_span}]
    } else {
        set region_area [expr {[set $region] * $core_height}]
    }
    puts [format "region %-7s %10.0f um2 of cells in %10.0f um2, cell density %.3f" $region $value $region_area \
        [expr {$value / $region_area}]]
}

# Make the routing tracks on each layer's pitch, the other direction from its neighbour
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing_layers $layer
    }
}
for {set i 0} {$i < [llength $routing_layers]} {incr i} {
    set layer [lindex $routing_layers $i]
    set neighbour [lindex $routing_layers [expr {$i == 0 ? 1 : $i - 1}]]
    set pitch [microns [$layer getPitch]]
    set offset [microns [$layer getOffset]]
    set cross [microns [$neighbour getPitch]]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        make_tracks [$layer getName] -y_pitch $pitch -y_offset $offset -x_pitch $cross -x_offset 0
    } else {
        make_tracks [$layer getName] -x_pitch $pitch -x_offset $offset -y_pitch $cross -y_offset 0
    }
}

# Find the edge of the macro's signal pins
set pin_top 0
set pin_bottom [$sram getHeight]
foreach mterm [$sram getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$mterm getBBox]
    set pin_top [expr {max($pin_top, [$box yMax])}]
    set pin_bottom [expr {min($pin_bottom, [$box yMin])}]
}
set pins_at_bottom [expr {$pin_top < [$sram getHeight] / 2}]
puts "macro signal pins on the [expr {$pins_at_bottom ? "bottom" : "top"}] edge of $sram_master"

# Place the macros: bank 0 on the north row facing south, bank 1 on the south row facing north, lane j in
# column j
foreach entry $macros {
    lassign $entry inst bank lane
    set faces_south [expr {$bank == 0}]
    set orient [expr {$faces_south == $pins_at_bottom ? "R0" : "MX"}]
    set x [expr {$margin_x + ($lane ? $macro_x1 : $macro_x0)}]
    set y [expr {$margin_y + ($bank ? 0.0 : $core_height - $macro_height)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[$box xMin] != [dbu $x] || [$box yMin] != [dbu $y] || [$inst getOrient] ne $orient} {
        fail "[$inst getName] is at [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]"
    }
    puts [format "placed bank %d lane %d in row %d at %.2f %.2f %s, pins face %s" \
        $bank $lane [expr {$bank + 1}] $x $y $orient [expr {$faces_south ? "south" : "north"}]]

    # Keep cells off the pin side for its routes, and off the back and ends
    set pin_low [expr {$faces_south ? $keepout_pin_side : $keepout_back_side}]
    set pin_high [expr {$faces_south ? $keepout_back_side : $keepout_pin_side}]
    create_blockage -region [list \
        [expr {max($margin_x, $x - $keepout_ends)}] \
        [expr {max($margin_y, $y - $pin_low)}] \
        [expr {min($margin_x + $core_width, $x + $macro_width + $keepout_ends)}] \
        [expr {min($margin_y + $core_height, $y + $macro_height + $pin_high)}]]
}

# Remove the rows under the macros
cut_rows -halo_width_x $keepout_ends -halo_width_y $keepout_back_side

save_stage 1_floorplan

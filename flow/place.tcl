# Global placement

source [file join [file dirname [info script]] load.tcl]
open_stage 5_grid
apply_rules
set block [ord::get_db_block]

set_wire_estimates

# Weight every clock gate's output net, so that placement keeps each gated word's flops together and the
# gate, which has one size, reaches them without a copy
foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] eq $clock_gate_cell} {
        [[$gate findITerm GCLK] getNet] setWeight $gate_net_weight
    }
}

# Measure utilization as standard-cell area over the core area that the macros leave free
proc utilization {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set macro_area 0.0
    set cell_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set area [master_area [$inst getMaster]]
        if {[[$inst getMaster] isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set percent [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
    puts [format "utilization %.1f%%: %d cells of %.0f um2 in %.0f um2 of core less %.0f um2 of macros" \
        $percent $cells $cell_area $core_area $macro_area]
    return $percent
}

# Keep the logic out of the column gap between the middle macro rows while it is placed. Its 40 um are the
# only short way between the channels there, and every cell placed in it takes vertical tracks from that
# traffic. The gap's spare cluster is placed there with the blockage lifted, since repairs and the clock
# root come later, and the blockage goes for good once the cells are placed, because global routing
# counts it against the tracks above it too.
foreach entry [swath_macros] {
    lassign $entry inst bank pair
    dict set middle_box $bank $pair [$inst getBBox]
}
set gap_box [list [[dict get $middle_box 1 0] xMax] [[dict get $middle_box 0 2] yMin] \
    [[dict get $middle_box 1 1] xMin] [[dict get $middle_box 1 0] yMax]]
set gap_blockage [odb::dbBlockage_create $block {*}$gap_box]
puts "placement blockage over the column gap: [lmap value $gap_box {microns $value}]"

# Keep the scan netlist's figure, which the floorplan was sized for, before placement repairs it
odb::dbDoubleProperty_create $block scan_netlist_utilization [utilization]

# Place once without timing, to see where the units that both channels share and the loose cells settle
global_placement -density $placement_density

# Hold every cell to its floorplan region: a unit by its name, a shared unit or a cell of no unit by where
# it settled. The two channel regions meet in the middle of the macro rows between them.
set core [$block getCoreArea]
foreach entry [swath_macros] {
    lassign $entry inst bank pair
    dict set macro_box $bank $pair [$inst getBBox]
}
set west_end [expr {[[dict get $macro_box 0 0] xMin] - [dbu $keepout_ends]}]
set east_start [expr {[[dict get $macro_box 0 1] xMax] + [dbu $keepout_ends]}]
set middle [expr {([[dict get $macro_box 1 0] yMin] + [[dict get $macro_box 0 2] yMax]) / 2}]
set region_boxes [dict create \
    west [list [$core xMin] [$core yMin] $west_end [$core yMax]] \
    east [list $east_start [$core yMin] [$core xMax] [$core yMax]] \
    channel_1 [list $west_end $middle $east_start [$core yMax]] \
    channel_2 [list $west_end [$core yMin] $east_start $middle]]
set regions {}
dict for {name box} $region_boxes {
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}$box
    dict set regions $name $region
}
proc settled_region {inst} {
    global region_boxes
    lassign [centre [$inst getBBox]] x y
    set nearest ""
    dict for {name box} $region_boxes {
        lassign $box x1 y1 x2 y2
        set distance [expr {max(0, $x1 - $x, $x - $x2) + max(0, $y1 - $y, $y - $y2)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $name
            set best $distance
        }
    }
    return $nearest
}
set members {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set name [string map {\\ ""} [$inst getName]]
    if {![string match u_* $name]} {
        set region [settled_region $inst]
    } else {
        foreach {pattern region divisor} $unit_regions {
            if {[regexp $pattern $name -> index]} {
                break
            }
        }
        if {$region eq "channel"} {
            set region channel_[expr {$index / $divisor + 1}]
        } elseif {$region eq "channels"} {
            lassign [centre [$inst getBBox]] x y
            set region [expr {$y >= $middle ? "channel_1" : "channel_2"}]
        }
    }
    [dict get $regions $region] addInst $inst
    dict incr members $region
}
puts "cells by region: $members"
global_placement -density $placement_density

# Free the regions and place again for timing from there, since the cells that later stages add need
# rows in every region
dict for {name region} $regions {
    foreach inst [$region getRegionInsts] {
        $region removeInst $inst
    }
    odb::dbRegion_destroy $region
}

# Add the spare clusters over every standard-cell area, fixed while the timing pass places the logic round them
source [file join [file dirname [info script]] spares.tcl]
odb::dbBlockage_destroy $gap_blockage
set spares [create_spares]
foreach inst $spares {
    $inst setPlacementStatus FIRM
}
set gap_blockage [odb::dbBlockage_create $block {*}$gap_box]

# Find the macro output pins that reach a net through at most a few gates
proc macro_sources {net depth} {
    set found {}
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} {
            lappend found $driver
        } elseif {$depth > 0} {
            foreach pin [input_pins [$inst getMaster]] {
                set input [[$inst findITerm $pin] getNet]
                if {$input ne "NULL"} {
                    lappend found {*}[macro_sources $input [expr {$depth - 1}]]
                }
            }
        }
    }
    return $found
}

# Fix each capture register of the reader under the read pins of its bit, midway between the two macro
# rows that face the channel. The read from a swath buffer macro leaves them little more than a gate and
# a wire, and timing-driven placement otherwise pulls some toward the output queue across the block.
set held {}
foreach inst [$block getInsts] {
    if {![regexp $held_under_pins [string map {\\ ""} [$inst getName]]]} {
        continue
    }
    set pins [macro_sources [[$inst findITerm D] getNet] 4]
    if {![llength $pins]} {
        fail "no macro output reaches [$inst getName]"
    }
    set x 0
    set y 0
    foreach pin $pins {
        lassign [centre [[$pin getInst] getBBox]] macro_x macro_y
        set x [expr {$x + [lindex [$pin getAvgXY] 1]}]
        set y [expr {$y + $macro_y}]
    }
    set x [expr {$x / [llength $pins] - [[$inst getMaster] getWidth] / 2}]
    set y [expr {$y / [llength $pins] - [[$inst getMaster] getHeight] / 2}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend held $inst
}
puts "[llength $held] capture registers fixed under their read pins"

global_placement -timing_driven -incremental -density $placement_density
odb::dbBlockage_destroy $gap_blockage
foreach inst [concat $held $spares] {
    $inst setPlacementStatus PLACED
}

# Join the supply pins of cells that placement added, and legalize so that stitching sees final places
global_connect
detailed_placement
place_revision_ties
detailed_placement
check_placement
utilization

save_stage 6_place

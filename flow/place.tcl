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

# Keep the logic out of the column gap between the middle macro rows while it is placed. It is the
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

# Name the channel whose rows a cell serves: an address loop, or a row word of a unit that serves both
# channels, by the row in its name
proc row_channel {name} {
    foreach {pattern bits group logic} $::row_words {
        if {[regexp $pattern $name -> bit]} {
            return [expr {$bit / $bits / $::rows_per_channel + 1}]
        }
    }
    return ""
}

proc plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

proc is_logic {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && ![dict exists $::flops [$master getName]]}]
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Name the channels whose rows a cell feeds, through logic but not through registers, or through
# buffers and inverters alone
proc fed_channels {inst depth {repeaters_only 0}} {
    set channels {}
    foreach net [output_nets $inst] {
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} {
                continue
            }
            set next [$sink getInst]
            set channel [row_channel [plain_name $next]]
            if {$channel ne ""} {
                dict set channels $channel 1
            } elseif {$depth > 0 && [is_logic $next] && (!$repeaters_only || [llength [input_pins [$next getMaster]]] == 1)} {
                foreach channel [fed_channels $next [expr {$depth - 1}] $repeaters_only] {
                    dict set channels $channel 1
                }
            }
        }
    }
    return [dict keys $channels]
}

# Gather the units that serve both channels, to hold them through the timing-driven placement: the input
# capture's row words with the logic that feeds only them, by the channel of their rows, and the front's
# registers that load both channels' address loops through buffers alone
set flops [flop_cells]
set held_groups {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set name [plain_name $inst]
    set channel [row_channel $name]
    foreach {pattern bits group logic} $row_words {
        if {$group eq ""} {
            continue
        }
        if {[regexp $pattern $name]} {
            dict lappend held_groups ${group}_$channel $inst
        } elseif {[regexp $logic $name] && [is_logic $inst]} {
            set fed [fed_channels $inst $held_logic_depth]
            if {[llength $fed] == 1} {
                dict lappend held_groups ${group}_$fed $inst
            }
        }
    }
    if {[regexp $shared_front_registers $name] && $channel eq "" && ![is_logic $inst]
            && [llength [fed_channels $inst 3 1]] == 2} {
        dict lappend held_groups front_shared $inst
    }
}
set words [lsort -unique [lmap inst [dict get $held_groups front_shared] {regsub {\[\d+\].*$} [plain_name $inst] ""}]]
puts "shared front registers: [join $words {, }]"

# Size each held region from its cells' area at the placement density: the row words of each channel
# beside it at the west pins, and the shared front registers in the west strip against the middle rows
proc held_span {group length} {
    set area 0.0
    foreach inst [dict get $::held_groups $group] {
        set area [expr {$area + [master_area [$inst getMaster]]}]
    }
    return [expr {round($area / $::placement_density / [microns $length] * [dbu 1])}]
}
set pin_side [dbu $keepout_pin_side]
set ends [dbu $keepout_ends]
set middle_west [[dict get $macro_box 1 0] xMin]
set middle_y1 [[dict get $macro_box 0 2] yMin]
set middle_y2 [[dict get $macro_box 1 0] yMax]
set channel_spans [dict create \
    1 [list [expr {$middle_y2 + $pin_side}] [expr {[[dict get $macro_box 0 0] yMin] - $pin_side}]] \
    2 [list [expr {[[dict get $macro_box 1 2] yMax] + $pin_side}] [expr {$middle_y1 - $pin_side}]]]
set held_boxes {}
foreach {pattern bits group logic} $row_words {
    if {$group eq ""} {
        continue
    }
    dict for {channel span} $channel_spans {
        lassign $span y1 y2
        set x2 [expr {[$core xMin] + [held_span ${group}_$channel [expr {$y2 - $y1}]]}]
        dict set held_boxes ${group}_$channel [list [$core xMin] $y1 $x2 $y2]
    }
}
set x2 [expr {$middle_west - $ends}]
dict set held_boxes front_shared [list [expr {$x2 - [held_span front_shared [expr {$middle_y2 - $middle_y1}]]}] $middle_y1 $x2 $middle_y2]

# Hold each group in its region, which other cells may still enter
set held_regions {}
dict for {group box} $held_boxes {
    set insts [dict get $held_groups $group]
    lassign $box x1 y1 x2 y2
    puts [format "held region %-12s %5d cells at %.2f %.2f %.2f %.2f um" $group [llength $insts] \
        [microns $x1] [microns $y1] [microns $x2] [microns $y2]]
    if {![llength $insts] || $x2 <= $x1 || $y2 <= $y1} {
        fail "held region $group is empty"
    }
    set region [odb::dbRegion_create $block held_$group]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    foreach inst $insts {
        $region addInst $inst
    }
    lappend held_regions $region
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

# Cap the cell density in the east strip beside the middle rows while the timing pass runs. It is the only
# way between the channels at their east ends, and the reader, the buffer control and the queue otherwise
# pack it at some seeds.
set east_cap [odb::dbBlockage_create $block [expr {[[dict get $macro_box 1 1] xMax] + $ends}] $middle_y1 \
    [$core xMax] $middle_y2]
$east_cap setMaxDensity $east_strip_density
global_placement -timing_driven -incremental -density $placement_density
odb::dbBlockage_destroy $east_cap
odb::dbBlockage_destroy $gap_blockage

# Release the held regions, so that the tree and the repairs may put cells anywhere
foreach region $held_regions {
    foreach inst [$region getRegionInsts] {
        $region removeInst $inst
    }
    odb::dbRegion_destroy $region
}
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

# Four-macro global placement

source [file join [file dirname [info script]] .. load.tcl]
source [file join [file dirname [info script]] .. spares.tcl]
source [file join [file dirname [info script]] spare_areas.tcl]
open_stage 5_grid
apply_rules
set block [ord::get_db_block]
set core [$block getCoreArea]

set_wire_estimates

# Apply the place-and-route tool's own placement settings, a placer seed among them, where the build names them
if {[info exists ::env(PNR_PLACE_HOOK)] && $::env(PNR_PLACE_HOOK) ne ""} {
    source $::env(PNR_PLACE_HOOK)
}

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

# Keep the scan netlist's figure, which the floorplan was sized for, before placement repairs it
odb::dbDoubleProperty_create $block scan_netlist_utilization [utilization]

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

# Fix each read capture register under its macro's read pin, in the first rows outside the pin-side
# keep-out, alternate pins in alternate rows. The 1024-word read leaves the capture little more than a
# wire, and timing-driven placement otherwise pulls some toward the bank select in the east strip.
set row_height [[[[ord::get_db] findMaster $scan_flop] getSite] getHeight]
set site_width [[[[ord::get_db] findMaster $scan_flop] getSite] getWidth]
set pin_side [dbu $keepout_pin_side]
set by_macro {}
foreach inst [$block getInsts] {
    if {![regexp $held_under_pins [string map {\\ ""} [$inst getName]]]} {
        continue
    }
    set pins [macro_sources [[$inst findITerm D] getNet] 4]
    if {[llength $pins] != 1} {
        fail "[llength $pins] macro outputs reach [$inst getName], not one"
    }
    lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
    dict lappend by_macro [[[lindex $pins 0] getInst] getName] [list $inst $pin_x $pin_y]
}
set held {}
dict for {macro_name captures} $by_macro {
    set macro [$block findInst $macro_name]
    set box [$macro getBBox]
    set faces_south [expr {[lindex $captures 0 2] < ([$box yMin] + [$box yMax]) / 2}]
    set index 0
    foreach capture [lsort -integer -index 1 $captures] {
        lassign $capture inst pin_x
        set row [expr {$index % $capture_rows}]
        if {$faces_south} {
            set edge [expr {[$box yMin] - $pin_side}]
            set y [expr {[$core yMin] + (($edge - [$core yMin]) / $row_height - 1 - $row) * $row_height}]
        } else {
            set edge [expr {[$box yMax] + $pin_side}]
            set y [expr {[$core yMin] + (($edge - [$core yMin] + $row_height - 1) / $row_height + $row) * $row_height}]
        }
        set x [expr {$pin_x - [[$inst getMaster] getWidth] / 2}]
        set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
        $inst setOrient [spare_row_orient $y]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend held $inst
        incr index
    }
    puts [format "%d capture registers fixed under the read pins of %s, pins facing %s" [llength $captures] \
        $macro_name [expr {$faces_south ? "south" : "north"}]]
}
if {[llength $held] != 64 * $macro_count} {
    fail "fixed [llength $held] capture registers, not [expr {64 * $macro_count}]"
}

# Keep the logic out of the column gaps beside both macro rows while it is placed. Each gap ends at the
# core's edge, so every cell placed in it routes out through the channel's mouth, which then overflows at
# some seeds. The spare clusters are placed there with the blockages lifted, and the blockages go once the
# timing pass is done, since global routing counts them against the tracks above.
foreach entry [swath_macros] {
    lassign $entry inst bank lane
    dict set gap_macro $bank $lane [$inst getBBox]
}
set gap_boxes {}
foreach bank {0 1} {
    lappend gap_boxes [list [[dict get $gap_macro $bank 0] xMax] [[dict get $gap_macro $bank 0] yMin] \
        [[dict get $gap_macro $bank 1] xMin] [[dict get $gap_macro $bank 0] yMax]]
}
proc block_gaps {} {
    global block gap_boxes
    set blockages {}
    foreach box $gap_boxes {
        lappend blockages [odb::dbBlockage_create $block {*}$box]
    }
    return $blockages
}
set gap_blockages [block_gaps]
puts "placement blockages over the column gaps: [lmap box $gap_boxes {lmap value $box {microns $value}}]"

# Place once without timing, to see where the channel's shared units and the loose cells settle
global_placement -density $placement_density

# Hold every cell to its floorplan region: a lane's units in their half of the channel, split at the
# column gap's centre, a strip's units in their strip, and a shared channel unit or a cell of no unit by
# where it settled
foreach entry [swath_macros] {
    lassign $entry inst bank lane
    dict set macro_box $bank $lane [$inst getBBox]
}
set west_end [expr {[[dict get $macro_box 0 0] xMin] - [dbu $keepout_ends]}]
set east_start [expr {[[dict get $macro_box 0 1] xMax] + [dbu $keepout_ends]}]
set middle [expr {([[dict get $macro_box 0 0] xMax] + [[dict get $macro_box 0 1] xMin]) / 2}]
set region_boxes [dict create \
    west [list [$core xMin] [$core yMin] $west_end [$core yMax]] \
    east [list $east_start [$core yMin] [$core xMax] [$core yMax]] \
    lane_0 [list $west_end [$core yMin] $middle [$core yMax]] \
    lane_1 [list $middle [$core yMin] $east_start [$core yMax]]]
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
# Hold sweep control in a band at the channel's centre, between the loops of both lanes, whose column
# strobe and presets it drives. Left to settle it spreads over 860 um of one half, and its strobe reaches
# the far lane's loops through weak gates before repair.
set centre_width [expr {$east_start - $west_end}]
set centre_band [expr {int($centre_width * $control_band / 2)}]
dict set region_boxes centre [list [expr {$middle - $centre_band}] [$core yMin] [expr {$middle + $centre_band}] [$core yMax]]
set region [odb::dbRegion_create $block centre]
odb::dbBox_create $region {*}[dict get $region_boxes centre]
dict set regions centre $region
set members {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "FIRM"} {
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
        if {$region eq "lane"} {
            set region lane_[expr {$index / $divisor}]
        } elseif {$region in {channel held}} {
            lassign [centre [$inst getBBox]] x y
            set region [expr {$x < $middle ? "lane_0" : "lane_1"}]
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

# Hold the status crossing's ring_clk registers beside the register ring, in the west strip north of the
# channel, through the timing pass. Left free on release 1.3 they followed the sweep counters south, and the
# ring_clk tree balanced every sink to the far branch that reached them.
set flops [flop_cells]
set status_ring {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match u_status.* [string map {\\ ""} [$inst getName]]] && [dict exists $flops $master]
            && "ring_clk" in [sources [[$inst findITerm [dict get $flops $master]] getNet]]} {
        lappend status_ring $inst
    }
}
if {![llength $status_ring]} {
    fail "found no ring_clk register of the status crossing"
}
set status_region [odb::dbRegion_create $block status_ring]
odb::dbBox_create $status_region [$core xMin] [[dict get $macro_box 0 0] yMin] $west_end [$core yMax]
foreach inst $status_ring {
    $status_region addInst $inst
}
puts "status crossing: [llength $status_ring] ring_clk registers held in the west strip beside bank 0"

# Add the spare clusters over every standard-cell area, fixed while the timing pass places the logic round them
foreach blockage $gap_blockages {
    odb::dbBlockage_destroy $blockage
}
set spares [create_spares]
foreach inst $spares {
    $inst setPlacementStatus FIRM
}
set gap_blockages [block_gaps]
global_placement -timing_driven -incremental -density $placement_density
foreach blockage $gap_blockages {
    odb::dbBlockage_destroy $blockage
}
foreach inst [$status_region getRegionInsts] {
    $status_region removeInst $inst
}
odb::dbRegion_destroy $status_region

# Release the capture registers and spares, so that the tree and the repairs may move cells round them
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

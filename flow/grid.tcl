# Power grid

source [file join [file dirname [info script]] load.tcl]
open_stage 4_pins
apply_rules
set block [ord::get_db_block]
set core [$block getCoreArea]

# Connect the cells' and macros' supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Take the rail width from the cells' supply pin along the row
set scan_master [[ord::get_db] findMaster $scan_flop]
set rail_width 0
foreach mpin [[$scan_master findMTerm VDD] getMPins] {
    foreach box [$mpin getGeometry] {
        if {[$box getDX] == [$scan_master getWidth]} {
            set rail_width [microns [$box getDY]]
        }
    }
}
if {!$rail_width} {
    fail "no rail along the row in $scan_flop"
}

# Size the Metal5 straps to the slot between two reserved tracks: the widest that keeps the kit's
# spacing for its width, over the core's length, to a least-width wire on either reserved track
set layer [tech_layer $reserved_layer]
set pitch [$layer getPitch]
set period [expr {$reserved_every * $pitch}]
set room [expr {$period - [$layer getWidth]}]
set grid_step [[ord::get_db_tech] getManufacturingGrid]
set slot_width [expr {$room - 2 * [$layer getSpacing]}]
set strap_width [expr {$slot_width / (2 * $grid_step) * (2 * $grid_step)}]
while {$strap_width + 2 * [$layer findV55Spacing $strap_width [$core dx]] > $room} {
    incr strap_width [expr {-2 * $grid_step}]
}
set strap_width [microns $strap_width]
puts [format "%s slot %.2f um between reserved tracks %.2f um apart, strap %.2f um" \
    $reserved_layer [microns $slot_width] [microns $period] $strap_width]

# Centre the straps in slots, power and ground half a strap pitch apart
set first_track [lindex [[$block findTrackGrid $layer] getGridY] 0]
set strap_pitch [microns [expr {$strap_m5_slots * $period}]]
set slot_centre [expr {$first_track + $period / 2}]
set first_offset [microns [expr {($slot_centre - [$core yMin]) % $period}]]
set m5_spacing [expr {$strap_pitch / 2 - $strap_width}]

# Collect the macros' upright supply pin shapes as {net y1 y2}, in microns
set macro_pins {}
foreach entry [swath_macros] {
    set inst [lindex $entry 0]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach geometry [$iterm getGeometries] {
            lassign $geometry pin_layer box
            if {[$pin_layer getName] eq "Metal4"} {
                lappend macro_pins [list [[$iterm getNet] getName] [microns [$box yMin]] [microns [$box yMax]]]
            }
        }
    }
}
set macro_pins [lsort -unique $macro_pins]

# Take the strap offset from the macro pins. A strap that ends over a pin's end gets no via array
# there, so pick the slot, of the ten in a strap pitch, that leaves every strap either across a pin of
# its net or clear of it, with the most room between strap edges and pin ends.
proc strap_room {offset} {
    set room 1e9
    foreach pin $::macro_pins {
        lassign $pin net low high
        set base [expr {[microns [$::core yMin]] + $offset - $::strap_width / 2 + ($net eq "VSS" ? $::strap_pitch / 2 : 0)}]
        set first [expr {int(floor(($low - $base) / $::strap_pitch))}]
        for {set n $first} {$base + $n * $::strap_pitch <= $high} {incr n} {
            set bottom [expr {$base + $n * $::strap_pitch}]
            set top [expr {$bottom + $::strap_width}]
            if {$top <= $low} {
                continue
            }
            if {$bottom < $low || $top > $high} {
                return -1
            }
            set room [expr {min($room, $bottom - $low, $high - $top)}]
        }
    }
    return $room
}
set m5_offset ""
set best_room -1
for {set slot 0} {$slot < $strap_m5_slots} {incr slot} {
    set offset [expr {$first_offset + $slot * [microns $period]}]
    set room [strap_room $offset]
    puts [format "strap offset %.2f um: %s" $offset [expr {$room < 0 ? "a strap ends over a macro pin" : [format "%.3f um to the nearest pin end" $room]}]]
    if {$room > $best_room} {
        set best_room $room
        set m5_offset $offset
    }
}
if {$m5_offset eq ""} {
    fail "no strap offset leaves every macro supply pin crossed whole or clear"
}
if {[info exists ::env(PNR_CHECK_EDIT)]} {
    puts "editing the grid with $::env(PNR_CHECK_EDIT)"
    source $::env(PNR_CHECK_EDIT)
}
puts [format "%s straps from %.2f um above the core edge, %.3f um from the nearest macro pin end" \
    $reserved_layer $m5_offset $best_room]

# Put one power and ground pair of Metal4 straps across the column gap, the rest on its pitch
set macros [swath_macros]
foreach entry $macros {
    lassign $entry inst bank pair
    dict set macro_box $bank $pair [$inst getBBox]
}
set gap_centre [expr {([[dict get $macro_box 0 0] xMax] + [[dict get $macro_box 0 1] xMin]) / 2}]
set m4_offset [expr {fmod([microns $gap_centre] - $strap_m4_pitch / 4 - [microns [$core xMin]], $strap_m4_pitch)}]
set m4_spacing [expr {$strap_m4_pitch / 2 - $strap_m4_width}]

# Add a close pair at each end of the rows where the pitch leaves the end over a quarter pitch from a strap
set core_width [microns [$core dx]]
set half_pitch [expr {$strap_m4_pitch / 2}]
set end_offset [expr {1.5 * $strap_m4_width}]
set last_strap [expr {$m4_offset + floor(($core_width - $strap_m4_width / 2 - $m4_offset) / $half_pitch) * $half_pitch}]
set end_pairs {}
if {$m4_offset > $strap_m4_pitch / 4} {
    lappend end_pairs $end_offset
}
if {$core_width - $last_strap > $strap_m4_pitch / 4} {
    lappend end_pairs [expr {$core_width - $end_offset - 2 * $strap_m4_width}]
}

# Lift the reserved-track blockages while the grid is built, because the grid generator keeps its
# straps and vias clear of them by more than the kit asks; they are put back and checked below
set reserved_boxes {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer} {
        lappend reserved_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbObstruction_destroy $obstruction
    }
}

# Build rails, Metal4 straps and Metal5 straps in the core
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer $rail_layer -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal4 -width $strap_m4_width -pitch $strap_m4_pitch -offset $m4_offset \
    -spacing $m4_spacing
foreach offset $end_pairs {
    add_pdn_stripe -grid core -layer Metal4 -width $strap_m4_width -pitch $strap_m4_pitch -offset $offset \
        -spacing $strap_m4_width -number_of_straps 1
}
add_pdn_stripe -grid core -layer $reserved_layer -width $strap_width -pitch $strap_pitch -offset $m5_offset \
    -spacing $m5_spacing
add_pdn_connect -grid core -layers [list $rail_layer Metal4]
add_pdn_connect -grid core -layers [list Metal4 $reserved_layer]

# Join the macros' upright Metal4 supply pins to the Metal5 straps that cross them
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary
add_pdn_connect -grid sram -layers [list Metal4 $reserved_layer]

pdngen -failed_via_report [stage_file 5_grid_failed_vias rpt]

# Count the vias on each macro supply pin under each strap of its net. A crossing must get the full
# array that a strap across a pin of that width gets, so a strap that only clips a pin fails here.
set cut_layer [[tech_layer Metal4] getUpperLayer]
set bucket [dbu 5.0]
set cuts {}
foreach net_name {VDD VSS} {
    foreach sbox [[lindex [[$block findNet $net_name] getSWires] 0] getWires] {
        if {![$sbox isVia]} {
            continue
        }
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        lassign [$sbox getViaXY] x y
        foreach via_box [$via getBoxes] {
            if {[$via_box getTechLayer] eq $cut_layer} {
                set cx1 [expr {[$via_box xMin] + $x}]
                set cy1 [expr {[$via_box yMin] + $y}]
                dict lappend cuts "$net_name [expr {$cx1 / $bucket}] [expr {$cy1 / $bucket}]" \
                    [list $cx1 $cy1 [expr {[$via_box xMax] + $x}] [expr {[$via_box yMax] + $y}]]
            }
        }
    }
}
set straps_m5 {}
foreach net_name {VDD VSS} {
    foreach sbox [[lindex [[$block findNet $net_name] getSWires] 0] getWires] {
        if {![$sbox isVia] && [$sbox getTechLayer] eq $layer} {
            lappend straps_m5 [list $net_name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
    }
}
set crossings_found {}
foreach entry [swath_macros] {
    lassign $entry inst bank pair
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net_name [[$iterm getNet] getName]
        foreach geometry [$iterm getGeometries] {
            lassign $geometry pin_layer box
            if {[$pin_layer getName] ne "Metal4"} {
                continue
            }
            foreach strap $straps_m5 {
                lassign $strap strap_net x1 y1 x2 y2
                set left [expr {max($x1, [$box xMin])}]
                set right [expr {min($x2, [$box xMax])}]
                set bottom [expr {max($y1, [$box yMin])}]
                set top [expr {min($y2, [$box yMax])}]
                if {$strap_net ne $net_name || $left >= $right || $bottom >= $top} {
                    continue
                }
                set count 0
                for {set column [expr {$left / $bucket}]} {$column <= $right / $bucket} {incr column} {
                    for {set row [expr {$bottom / $bucket}]} {$row <= $top / $bucket} {incr row} {
                        if {![dict exists $cuts "$net_name $column $row"]} {
                            continue
                        }
                        foreach cut [dict get $cuts "$net_name $column $row"] {
                            lassign $cut cx1 cy1 cx2 cy2
                            if {$cx1 >= $left && $cx2 <= $right && $cy1 >= $bottom && $cy2 <= $top} {
                                incr count
                            }
                        }
                    }
                }
                lappend crossings_found [list $bank $pair [[$iterm getMTerm] getName] [$box getDX] [expr {$y2 - $y1}] $count]
            }
        }
    }
}
set full {}
foreach crossing $crossings_found {
    lassign $crossing bank pair pin width strap count
    set key "$width $strap"
    if {![dict exists $full $key] || $count > [dict get $full $key]} {
        dict set full $key $count
    }
}
set short_crossings 0
set per_macro {}
foreach crossing $crossings_found {
    lassign $crossing bank pair pin width strap count
    dict incr per_macro "$bank $pair $pin" $count
    dict incr per_macro "$bank $pair crossings"
    if {$count < [dict get $full "$width $strap"]} {
        incr short_crossings
        dict incr per_macro "$bank $pair short"
    }
}
foreach entry [lsort -index 1 -integer [lsort -index 2 -integer [swath_macros]]] {
    lassign $entry inst bank pair
    set counts {}
    foreach pin {VDD! VDDARRAY! VSS!} {
        lappend counts "$pin [expr {[dict exists $per_macro "$bank $pair $pin"] ? [dict get $per_macro "$bank $pair $pin"] : 0}]"
    }
    set short [expr {[dict exists $per_macro "$bank $pair short"] ? [dict get $per_macro "$bank $pair short"] : 0}]
    puts [format "macro bank %d pair %d: %d strap crossings, %d short of a full via array, vias %s" \
        $bank $pair [dict get $per_macro "$bank $pair crossings"] $short [join $counts ", "]]
}
dict for {key count} $full {
    lassign $key width strap
    puts [format "a %.2f um strap across a %.2f um macro pin gets %d vias" [microns $strap] [microns $width] $count]
}
if {$short_crossings} {
    fail "$short_crossings macro supply pin crossings have fewer vias than a full crossing"
}

# Draw the TopMetal1 straps as the block's supply pins. Their vias are placed here, since the kit's
# TopVia1 needs a Metal5 pad wider than a strap that fits between reserved tracks; the pads are short
# enough to need only the kit's least spacing.
set top_layer [tech_layer $supply_layer]
set top_via [[ord::get_db_tech] findVia TopVia1EWNS]
set via_pitch [expr {[[tech_layer TopVia1] getWidth] + [[tech_layer TopVia1] getSpacing]}]
set via_reach 0
foreach via_box [$top_via getBoxes] {
    if {[$via_box getTechLayer] eq $top_layer} {
        set via_reach [expr {[$via_box getDX] / 2}]
    }
}
set tm1_pitch [dbu $strap_tm1_pitch]

# Widen the straps, where needed, to a tenth over the kit's least density for the layer, from the technology LEF
set lef [open $tech_lef]
set lef_text [read $lef]
close $lef
set least_density 0.0
set layer_text ""
regexp "LAYER $supply_layer\\s(.*?)END $supply_layer" $lef_text -> layer_text
regexp {MINIMUMDENSITY\s+([0-9.]+)} $layer_text -> least_density
set tm1_width [expr {max([dbu $strap_tm1_width], 1.1 * $least_density / 100.0 * $tm1_pitch / 2)}]
set tm1_width [expr {int(ceil($tm1_width / (2.0 * $grid_step))) * 2 * $grid_step}]
set strap_tm1_width [microns $tm1_width]

# Collect the Metal5 straps of each net; the grid generator trims them to their outermost vias, so the
# TopMetal1 straps are kept within the span that every strap row covers
set crossings {}
set row_left {}
set row_right {}
foreach net_name {VDD VSS} {
    set wire [lindex [[$block findNet $net_name] getSWires] 0]
    dict set crossings $net_name {}
    foreach sbox [$wire getWires] {
        if {![$sbox isVia] && [$sbox getTechLayer] eq $layer && [$sbox getDX] > [$sbox getDY]} {
            set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            dict lappend crossings $net_name [list [$sbox xMin] [$sbox xMax] $y]
            if {![dict exists $row_left $y] || [$sbox xMin] < [dict get $row_left $y]} {
                dict set row_left $y [$sbox xMin]
            }
            if {![dict exists $row_right $y] || [$sbox xMax] > [dict get $row_right $y]} {
                dict set row_right $y [$sbox xMax]
            }
        }
    }
}
set left [tcl::mathfunc::max {*}[dict values $row_left]]
set right [tcl::mathfunc::min {*}[dict values $row_right]]
set straps 0
set vias 0
foreach net_name {VDD VSS} first [list [expr {$tm1_pitch / 4}] [expr {3 * $tm1_pitch / 4}]] {
    set net [$block findNet $net_name]
    set wire [lindex [$net getSWires] 0]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    for {set centre [expr {$left + $first}]} {$centre + $tm1_width / 2 <= $right} {incr centre $tm1_pitch} {
        set x1 [expr {$centre - $tm1_width / 2}]
        set x2 [expr {$x1 + $tm1_width}]
        odb::dbSBox_create $wire $top_layer $x1 [$core yMin] $x2 [$core yMax] STRIPE
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $top_layer $x1 [$core yMin] $x2 [$core yMax]
        $pin setPlacementStatus FIRM
        incr straps
        foreach crossing [dict get $crossings $net_name] {
            lassign $crossing strap_left strap_right y
            set from [expr {max($x1, $strap_left) + $via_reach}]
            set to [expr {min($x2, $strap_right) - $via_reach}]
            for {set x $from} {$x <= $to} {incr x $via_pitch} {
                odb::dbSBox_create $wire $top_via $x $y STRIPE
                incr vias
            }
        }
    }
}
puts "$supply_layer: $straps straps of $strap_tm1_width um every [expr {$strap_tm1_pitch / 2}] um, $vias vias to $reserved_layer"

# Put the reserved-track blockages back
foreach box $reserved_boxes {
    odb::dbObstruction_create $block $layer {*}$box
}

# Check every grid shape on the reserved layer against a least-width wire on each reserved track
set reserved_width [$layer getWidth]
set tracks [lmap box $reserved_boxes {expr {([lindex $box 1] + [lindex $box 3]) / 2}}]
set shapes 0
set faults 0
foreach net_name {VDD VSS} {
    foreach sbox [[lindex [[$block findNet $net_name] getSWires] 0] getWires] {
        set boxes {}
        if {[$sbox isVia]} {
            set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
            lassign [$sbox getViaXY] x y
            foreach via_box [$via getBoxes] {
                if {[$via_box getTechLayer] eq $layer} {
                    lappend boxes [list [expr {[$via_box yMin] + $y}] [expr {[$via_box yMax] + $y}] \
                        [expr {min([$via_box getDX], [$via_box getDY])}] [expr {max([$via_box getDX], [$via_box getDY])}]]
                }
            }
        } elseif {[$sbox getTechLayer] eq $layer} {
            lappend boxes [list [$sbox yMin] [$sbox yMax] [$sbox getDY] [$sbox getDX]]
        }
        foreach box $boxes {
            lassign $box low high width length
            incr shapes
            set need [$layer findV55Spacing $width $length]
            set index [expr {int(floor(($low - [lindex $tracks 0]) / double($reserved_every * $pitch)))}]
            foreach track [lrange $tracks [expr {max(0, $index)}] [expr {$index + 1}]] {
                set below [expr {$low - ($track + $reserved_width / 2)}]
                set above [expr {($track - $reserved_width / 2) - $high}]
                if {max($below, $above) < $need} {
                    incr faults
                    if {$faults <= 10} {
                        puts [format "reserved track at %.3f: %s shape %.3f to %.3f is closer than %.3f um" [microns $track] \
                            $net_name [microns $low] [microns $high] [microns $need]]
                    }
                }
            }
        }
    }
}
puts "$shapes grid shapes on $reserved_layer checked against [llength $tracks] reserved tracks"
if {$faults} {
    fail "$faults grid shapes on $reserved_layer come too close to reserved tracks"
}

# Check that the grid holds together and that every supply pin is on its net
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
        fail "$net_name grid is not connected: $message"
    }
}
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_pins
            puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {$open_pins} {
    fail "$open_pins supply pins are unconnected"
}
foreach net_name {VDD VSS} {
    foreach sbox [[lindex [[$block findNet $net_name] getSWires] 0] getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $chip_layer} {
            fail "$net_name has a shape on $chip_layer"
        }
    }
}
puts "grid connected, every supply pin joined, nothing on $chip_layer"

save_stage 5_grid

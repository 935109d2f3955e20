# Manufacturability rule check of the routed block

source [file join [file dirname [info script]] load.tcl]

set stage [expr {[info exists ::env(PNR_CHECK_STAGE)] ? $::env(PNR_CHECK_STAGE) : "12_eco"}]
read_db [stage_file $stage odb]
foreach lib $slow_libs {
    read_liberty $lib
}
if {[info exists ::env(PNR_CHECK_EDIT)]} {
    puts "editing the design with $::env(PNR_CHECK_EDIT) before the check"
    source $::env(PNR_CHECK_EDIT)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set misses 0
puts "checking $stage"

proc result {passed message} {
    global misses
    puts "[expr {$passed ? "pass" : "MISS"}]: $message"
    if {!$passed} {
        incr misses
    }
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

# Clock nets above the leaves: wires below the lowest clock layer only as access to a pin of the net.
# Access means a shape within 2 um, a few tracks, of a cell or port that the net connects.
set lowest_clock_level [[tech_layer [lindex $clock_layers 0]] getRoutingLevel]
set reach [dbu 2.0]
set clock_nets [clock_nets]
set upper_nets 0
set low_shapes 0
set stray {}
dict for {net leaf} $clock_nets {
    if {$leaf} {
        continue
    }
    incr upper_nets
    set pins {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend pins [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend pins [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    foreach shape [net_shapes $net] {
        lassign $shape layer x1 y1 x2 y2
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= $lowest_clock_level} {
            continue
        }
        incr low_shapes
        set near 0
        foreach pin $pins {
            if {[overlaps [list $x1 $y1 $x2 $y2] $pin]} {
                set near 1
                break
            }
        }
        if {!$near} {
            lappend stray [format "%s %s (%.2f %.2f) to (%.2f %.2f)" [$net getName] [$layer getName] \
                [microns $x1] [microns $y1] [microns $x2] [microns $y2]]
        }
    }
}
foreach line [lrange $stray 0 9] {
    puts "  clock wire off the clock layers: $line"
}
result [expr {$upper_nets > 0 && ![llength $stray]}] \
    "$upper_nets clock nets above the leaves: $low_shapes shapes below [lindex $clock_layers 0], [llength $stray] of them away from pins"

# Padding: neighbours in a row keep the sites that both ask for, so that no padding overlaps; fill cells do not count
set rules [open [stage_file 3_rules tcl]]
set text [read $rules]
close $rules
if {![regexp {set_placement_padding -masters \{([^\}]*)\} -left (\d+) -right (\d+)} $text -> padded left right]} {
    fail "no placement padding in [stage_file 3_rules tcl]"
}
set site_width [[[[ord::get_db] findMaster $scan_flop] getSite] getWidth]
set by_row {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
        continue
    }
    set box [$inst getBBox]
    set pads [expr {[$master getName] in $padded}]
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] [expr {$pads * $left}] [expr {$pads * $right}] [$inst getName]]
}
set crowded {}
set padded_cells 0
dict for {y cells} $by_row {
    set previous {}
    foreach cell [lsort -integer -index 0 $cells] {
        if {[lindex $cell 2]} {
            incr padded_cells
        }
        if {[llength $previous]} {
            set need [expr {([lindex $previous 3] + [lindex $cell 2]) * $site_width}]
            if {[lindex $cell 0] - [lindex $previous 1] < $need} {
                lappend crowded "[lindex $previous 4] and [lindex $cell 4]"
            }
        }
        set previous $cell
    }
}
foreach pair [lrange $crowded 0 9] {
    puts "  padding overlap: $pair"
}
result [expr {$padded_cells > 0 && ![llength $crowded]}] \
    "$padded_cells padded cells, [llength $crowded] neighbours inside their padding"

# Reserved tracks: the blockages lie across the die on every third track
set layer [tech_layer $reserved_layer]
set tracks [lsort -integer [[$block findTrackGrid $layer] getGridY]]
set regular [lsort -integer -unique [lmap y $tracks {expr {$y}}]]
set reserved {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
        lappend reserved [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}
set reserved [lsort -integer -unique $reserved]
set pitch [$layer getPitch]
set period [expr {$reserved_every * $pitch}]
set first [lindex $reserved 0]
set expected [expr {$first eq "" ? 0 : ([$die yMax] - $first) / $period + 1}]
set misplaced 0
foreach y $reserved {
    if {($y - $first) % $period} {
        incr misplaced
    }
}
result [expr {[llength $reserved] > 0 && [llength $reserved] == $expected && !$misplaced}] \
    [format "%d reserved %s tracks across the die, %.2f um apart from %.2f um (%d expected, %d off the period)" \
    [llength $reserved] $reserved_layer [microns $period] [microns [expr {$first eq "" ? 0 : $first}]] $expected $misplaced]

# Find the nearest reserved track to a span in y and the edge distance to its wire
set track_width [$layer getWidth]
proc track_gap {y1 y2} {
    global first period track_width reserved
    set index [expr {int(floor(double(($y1 + $y2) / 2 - $first) / $period + 0.5))}]
    set gap ""
    foreach i [list [expr {$index - 1}] $index [expr {$index + 1}]] {
        if {$i < 0 || $i >= [llength $reserved]} {
            continue
        }
        set y [lindex $reserved $i]
        set below [expr {$y1 - ($y + $track_width / 2)}]
        set above [expr {($y - $track_width / 2) - $y2}]
        set distance [expr {max($below, $above)}]
        if {$gap eq "" || $distance < $gap} {
            set gap $distance
        }
    }
    return $gap
}

# Every block shape on the reserved layer keeps the kit's spacing to a wire on each reserved track:
# signal and clock wires, vias, grid shapes, pins and cell or macro geometry
set near {}
set shapes 0
proc judge_shape {owner x1 y1 x2 y2} {
    global layer near shapes die
    incr shapes
    set width [expr {min($x2 - $x1, $y2 - $y1)}]
    set length [expr {min($x2 - $x1, [$die dx])}]
    set need [$layer findV55Spacing $width $length]
    set gap [track_gap $y1 $y2]
    if {$gap ne "" && $gap < $need} {
        lappend near [format "%s at (%.3f %.3f) to (%.3f %.3f): %.3f um from a reserved track, %.3f needed" \
            $owner [microns $x1] [microns $y1] [microns $x2] [microns $y2] [microns $gap] [microns $need]]
    }
}
foreach net [$block getNets] {
    foreach shape [net_shapes $net] {
        lassign $shape shape_layer x1 y1 x2 y2
        if {$shape_layer eq $layer} {
            judge_shape [$net getName] $x1 $y1 $x2 $y2
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] eq $layer} {
                judge_shape "pin [$bterm getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}
set masters_on_layer {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $masters_on_layer $master]} {
        set boxes {}
        foreach obstruction [$master getObstructions] {
            if {[$obstruction getTechLayer] eq $layer} {
                lappend boxes $obstruction
            }
        }
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] eq $layer} {
                        lappend boxes $box
                    }
                }
            }
        }
        dict set masters_on_layer $master $boxes
    }
    set boxes [dict get $masters_on_layer $master]
    if {![llength $boxes]} {
        continue
    }
    set transform [odb::dbTransform]
    $transform setOrient [$inst getOrient]
    lassign [$inst getLocation] x y
    foreach box $boxes {
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        judge_shape "cell [$inst getName]" [expr {[$rect xMin] + $x}] [expr {[$rect yMin] + $y}] \
            [expr {[$rect xMax] + $x}] [expr {[$rect yMax] + $y}]
    }
}
foreach line [lrange $near 0 9] {
    puts "  on a reserved track: $line"
}
result [expr {$shapes > 0 && ![llength $near]}] \
    "$shapes block shapes on $reserved_layer, [llength $near] closer to a reserved track than the kit's spacing"

# Clock wires above the leaves on the reserved layer keep double spacing to the reserved tracks
set rule [$block findNonDefaultRule clock_double_spacing]
set clock_spacing [expr {2 * [$layer getSpacing]}]
if {$rule ne "NULL"} {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
        set clock_spacing [expr {max($clock_spacing, [$layer_rule getSpacing])}]
    }
}
set clock_shapes 0
set tight {}
dict for {net leaf} $clock_nets {
    if {$leaf} {
        continue
    }
    foreach shape [net_shapes $net] {
        lassign $shape shape_layer x1 y1 x2 y2
        if {$shape_layer ne $layer} {
            continue
        }
        incr clock_shapes
        set gap [track_gap $y1 $y2]
        if {$gap ne "" && $gap < $clock_spacing} {
            lappend tight [format "%s at (%.3f %.3f) to (%.3f %.3f): %.3f um" [$net getName] \
                [microns $x1] [microns $y1] [microns $x2] [microns $y2] [microns $gap]]
        }
    }
}
foreach line [lrange $tight 0 9] {
    puts "  clock too near a reserved track: $line"
}
result [expr {![llength $tight]}] [format "%d clock shapes on %s, %d closer than %.2f um to a reserved track" \
    $clock_shapes $reserved_layer [llength $tight] [microns $clock_spacing]]

# Clock wires above the leaves keep double spacing to every other net on the clock layers, away from the
# cells that they connect, where the rule tapers into the pins
set bin [dbu 2.0]
set clock_boxes {}
set clock_bins {}
set checked_layers [lmap name $clock_layers {tech_layer $name}]
dict for {net leaf} $clock_nets {
    if {$leaf} {
        continue
    }
    set cells {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend cells [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    foreach shape [net_shapes $net] {
        lassign $shape shape_layer x1 y1 x2 y2
        if {$shape_layer ni $checked_layers} {
            continue
        }
        set inside 0
        foreach cell $cells {
            if {[overlaps [list $x1 $y1 $x2 $y2] $cell]} {
                set inside 1
                break
            }
        }
        if {$inside} {
            continue
        }
        set need [expr {2 * [$shape_layer getSpacing]}]
        lappend clock_boxes [list $net $shape_layer $x1 $y1 $x2 $y2 $need]
        for {set bx [expr {($x1 - $need) / $bin}]} {$bx <= ($x2 + $need) / $bin} {incr bx} {
            for {set by [expr {($y1 - $need) / $bin}]} {$by <= ($y2 + $need) / $bin} {incr by} {
                dict lappend clock_bins "$shape_layer $bx $by" [expr {[llength $clock_boxes] - 1}]
            }
        }
    }
}
set crowding {}
set pairs 0
foreach net [$block getNets] {
    if {[dict exists $clock_nets $net] && ![dict get $clock_nets $net]} {
        continue
    }
    foreach shape [net_shapes $net] {
        lassign $shape shape_layer x1 y1 x2 y2
        if {$shape_layer ni $checked_layers} {
            continue
        }
        set seen {}
        for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
            for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
                if {![dict exists $clock_bins "$shape_layer $bx $by"]} {
                    continue
                }
                foreach index [dict get $clock_bins "$shape_layer $bx $by"] {
                    if {[dict exists $seen $index]} {
                        continue
                    }
                    dict set seen $index 1
                    lassign [lindex $clock_boxes $index] clock_net clock_layer cx1 cy1 cx2 cy2 need
                    set dx [expr {max(0, max($cx1 - $x2, $x1 - $cx2))}]
                    set dy [expr {max(0, max($cy1 - $y2, $y1 - $cy2))}]
                    incr pairs
                    if {hypot($dx, $dy) < $need} {
                        lappend crowding [format "%s and %s on %s at (%.3f %.3f): %.3f um" [$clock_net getName] \
                            [$net getName] [$shape_layer getName] [microns $cx1] [microns $cy1] [microns [expr {hypot($dx, $dy)}]]]
                    }
                }
            }
        }
    }
}
foreach line [lrange $crowding 0 9] {
    puts "  clock too near another net: $line"
}
result [expr {[llength $clock_boxes] > 0 && ![llength $crowding]}] [format \
    "%d clock shapes on %s away from their cells, %d neighbours measured, %d closer than double spacing" \
    [llength $clock_boxes] [join $clock_layers " and "] $pairs [llength $crowding]]

if {$misses} {
    puts "rule check: $misses misses"
    exit 1
}
puts "rule check: all rules met"

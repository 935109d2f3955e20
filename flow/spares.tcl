# Spare cell clusters

# Find the standard-cell areas between the macro columns and rows: {name orientation x1 y1 x2 y2}, with the
# long side along the orientation and the macros' keep-outs left out
proc spare_areas {} {
    set core [[ord::get_db_block] getCoreArea]
    set ys {}
    foreach entry [swath_macros] {
        set box [[lindex $entry 0] getBBox]
        lappend ys [list [$box yMin] [$box yMax]]
        dict lappend columns [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set rows [lsort -unique -integer -index 0 $ys]
    if {[llength $rows] != 4} {
        fail "expected four macro rows, found [llength $rows]"
    }
    lassign $rows row_0 row_1 row_2 row_3

    # The middle rows may stand farther apart than the outer ones: the strips take the narrower width
    lassign [lsort -integer -index 0 [dict get $columns [lindex $row_0 0]]] outer_0 outer_1
    lassign [lsort -integer -index 0 [dict get $columns [lindex $row_1 0]]] middle_0 middle_1
    set ends [dbu $::keepout_ends]
    set pin_side [dbu $::keepout_pin_side]
    set west_x [expr {min([lindex $outer_0 0], [lindex $middle_0 0]) - $ends}]
    set east_x [expr {max([lindex $outer_1 1], [lindex $middle_1 1]) + $ends}]
    set channel_x1 [expr {min([lindex $outer_0 0], [lindex $middle_0 0])}]
    set channel_x2 [expr {max([lindex $outer_1 1], [lindex $middle_1 1])}]
    return [list \
        [list west y [$core xMin] [$core yMin] $west_x [$core yMax]] \
        [list east y $east_x [$core yMin] [$core xMax] [$core yMax]] \
        [list channel_2 x $channel_x1 [expr {[lindex $row_0 1] + $pin_side}] \
            $channel_x2 [expr {[lindex $row_1 0] - $pin_side}]] \
        [list channel_1 x $channel_x1 [expr {[lindex $row_2 1] + $pin_side}] \
            $channel_x2 [expr {[lindex $row_3 0] - $pin_side}]] \
        [list gap_south y [expr {[lindex $outer_0 1] + $ends}] [$core yMin] [expr {[lindex $outer_1 0] - $ends}] [lindex $row_0 1]] \
        [list gap_middle y [expr {[lindex $middle_0 1] + $ends}] [lindex $row_1 0] [expr {[lindex $middle_1 0] - $ends}] [lindex $row_2 1]] \
        [list gap_north y [expr {[lindex $outer_0 1] + $ends}] [lindex $row_3 0] [expr {[lindex $outer_1 0] - $ends}] [$core yMax]]]
}

# Tell whether a straight segment crosses a macro
proc spare_segment_blocked {x1 y1 x2 y2} {
    foreach box $::spare_macro_boxes {
        lassign $box bx1 by1 bx2 by2
        if {min($x1, $x2) < $bx2 && max($x1, $x2) > $bx1 && min($y1, $y2) < $by2 && max($y1, $y2) > $by1} {
            return 1
        }
    }
    return 0
}

# Measure the wire from a point to a site: Manhattan, on an L-shaped path that crosses no macro
proc spare_wire {x y site} {
    lassign $site sx sy
    set distance [expr {abs($x - $sx) + abs($y - $sy)}]
    if {$distance > [dbu [expr {2 * $::spare_reach}]]} {
        return $distance
    }
    if {![spare_segment_blocked $x $y $sx $y] && ![spare_segment_blocked $sx $y $sx $sy]} {
        return $distance
    }
    if {![spare_segment_blocked $x $y $x $sy] && ![spare_segment_blocked $x $sy $sx $sy]} {
        return $distance
    }
    return 1e12
}

# Lay sites on a staggered lattice in an area: k lines along the long side, e from the edges. A point beyond
# the outer line needs P/2 + e within the reach r, and a point between lines P/4 + s/2, where s is the line
# spacing, which gives e = (S - r(k - 1)) / (k + 1) across a short side S. The line count that needs the
# fewest sites is taken.
proc spare_lattice {area reach} {
    lassign $area name along x1 y1 x2 y2
    if {$along eq "x"} {
        set long [expr {$x2 - $x1}]
        set short [expr {$y2 - $y1}]
    } else {
        set long [expr {$y2 - $y1}]
        set short [expr {$x2 - $x1}]
    }
    set margin [dbu $::spare_edge_margin]
    set best {}
    for {set lines 1} {$lines <= 4} {incr lines} {
        if {$lines == 1} {
            set edge [expr {$short / 2.0}]
            set spacing 0.0
        } else {
            set edge [expr {max($margin, ($short - $reach * ($lines - 1)) / double($lines + 1))}]
            set spacing [expr {($short - 2.0 * $edge) / ($lines - 1)}]
        }
        set pitch [expr {2.0 * ($reach - $edge)}]
        if {$lines > 1} {
            set pitch [expr {min($pitch, 4.0 * $reach - 2.0 * $spacing)}]
        }
        if {$pitch <= 0} {
            continue
        }
        set count [expr {int(ceil($long / $pitch))}]
        set sites {}
        for {set line 0} {$line < $lines} {incr line} {
            set across [expr {$edge + $line * $spacing}]
            if {$line % 2 == 0} {
                set positions {}
                for {set i 0} {$i < $count} {incr i} {
                    lappend positions [expr {($i + 0.5) * $long / $count}]
                }
            } else {
                set positions {}
                for {set i 0} {$i <= $count} {incr i} {
                    lappend positions [expr {min($long - $margin, max($margin, $i * $long / double($count)))}]
                }
            }
            foreach position $positions {
                if {$along eq "x"} {
                    lappend sites [list [expr {round($x1 + $position)}] [expr {round($y1 + $across)}] $name]
                } else {
                    lappend sites [list [expr {round($x1 + $across)}] [expr {round($y1 + $position)}] $name]
                }
            }
        }
        if {$best eq "" || [llength $sites] < [llength $best]} {
            set best $sites
            set best_figures [list $lines [microns $edge] [microns $pitch] [microns $spacing]]
        }
    }
    lassign $best_figures lines edge pitch spacing
    puts [format "spare lattice %s: %d sites on %d lines, %.1f um from the edges, pitch %.1f um, lines %.1f um apart" \
        $name [llength $best] $lines $edge $pitch $spacing]
    return $best
}

# Choose the cluster sites: a lattice in each area, then a site at the worst point that no site reaches
proc spare_sites {} {
    set ::spare_macro_boxes {}
    foreach entry [swath_macros] {
        set box [[lindex $entry 0] getBBox]
        lappend ::spare_macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set reach [dbu [expr {$::spare_reach - $::spare_reach_margin}]]
    set areas [spare_areas]
    set sites {}
    foreach area $areas {
        lassign $area name along x1 y1 x2 y2
        if {[string match gap_* $name]} {
            continue
        }
        lappend sites {*}[spare_lattice $area $reach]
    }

    # Sample every area on a grid and add sites where the lattices leave points out of reach
    set step [dbu $::spare_sample_step]
    set points {}
    foreach area $areas {
        lassign $area name along x1 y1 x2 y2
        for {set x [expr {$x1 + $step / 2}]} {$x < $x2} {incr x $step} {
            for {set y [expr {$y1 + $step / 2}]} {$y < $y2} {incr y $step} {
                lappend points [list $x $y $name]
            }
        }
    }
    while 1 {
        set worst 0
        set uncovered {}
        foreach point $points {
            lassign $point x y
            set nearest 1e12
            foreach site $sites {
                set nearest [expr {min($nearest, [spare_wire $x $y $site])}]
            }
            if {$nearest > $reach} {
                lappend uncovered $point
            }
        }
        if {![llength $uncovered]} {
            break
        }
        set best ""
        foreach candidate $uncovered {
            set covered 0
            foreach point $uncovered {
                if {[spare_wire [lindex $point 0] [lindex $point 1] $candidate] <= $reach} {
                    incr covered
                }
            }
            if {$best eq "" || $covered > $best_covered} {
                set best $candidate
                set best_covered $covered
            }
        }
        set margin [dbu $::spare_edge_margin]
        foreach area $areas {
            lassign $area name along x1 y1 x2 y2
            if {$name eq [lindex $best 2]} {
                lset best 0 [expr {min($x2 - $margin, max($x1 + $margin, [lindex $best 0]))}]
                lset best 1 [expr {min($y2 - $margin, max($y1 + $margin, [lindex $best 1]))}]
            }
        }
        lappend sites $best
        puts [format "spare site added in %s at (%.1f %.1f) for %d points out of reach" [lindex $best 2] \
            [microns [lindex $best 0]] [microns [lindex $best 1]] $best_covered]
    }
    return $sites
}

# Tell whether a site lies in a channel, beside the macro rows' data and mask pins
proc spare_macro_side {site} {
    return [string match channel_* [lindex $site 2]]
}

# Find a domain's synchronized reset: the net on most of its flops' reset pins
proc spare_domain_reset {flops} {
    set counts {}
    foreach inst $flops {
        set iterm [$inst findITerm RESET_B]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            dict incr counts [$iterm getNet]
        }
    }
    set best ""
    dict for {net count} $counts {
        if {$best eq "" || $count > $best_count} {
            set best $net
            set best_count $count
        }
    }
    if {$best eq ""} {
        fail "no reset net found for a clock domain"
    }
    puts "domain reset [$best getName] on $best_count of [llength $flops] flops"
    return $best
}

# Create one cluster at a site, row by row around it, every input tied low through the cluster's own tie
proc spare_cluster {number site domains} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    lassign $site x y area
    set mix $::spare_mix
    if {[spare_macro_side $site]} {
        set mix [concat $mix $::spare_macro_side_mix]
    }
    set prefix [format "%s%02d_" $::spare_prefix $number]
    set low_net [odb::dbNet_create $block ${prefix}tied]
    set cells {}
    foreach {role cell} $mix {
        set master [$db findMaster $cell]
        if {$master eq "NULL"} {
            fail "no master $cell for spare role $role"
        }
        set inst [odb::dbInst_create $block $master $prefix$role]
        lappend cells $inst
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [$mterm getName]
            if {$cell eq "sg13g2_tielo"} {
                $iterm connect $low_net
            } elseif {[string match sg13g2_sdf* $cell]} {
                switch -- $pin {
                    D { $iterm connect $low_net }
                    SCE { $iterm connect [dict get $domains scan_en] }
                    CLK - RESET_B {
                        set domain [expr {$role eq "flop1" && [spare_ring_near $x $y] ? "ring_clk" : "core_clk"}]
                        $iterm connect [dict get $domains $domain [expr {$pin eq "CLK" ? "clock" : "reset"}]]
                    }
                }
            } elseif {[$mterm getIoType] eq "INPUT" && ![string match sg13g2_antenna* $cell]} {
                $iterm connect $low_net
            }
        }
        if {![string match sg13g2_sdf* $cell]} {
            $inst setDoNotTouch 1
        }
    }
    $low_net setDoNotTouch 1

    # Lay the cells in rows of about the cluster's width, centred on the site
    set row_height [[[[ord::get_db] findMaster $::scan_flop] getSite] getHeight]
    set site_width [[[[ord::get_db] findMaster $::scan_flop] getSite] getWidth]
    set width_limit [dbu $::spare_cluster_width]
    set rows {}
    set row {}
    set row_width 0
    foreach inst $cells {
        set width [expr {[[$inst getMaster] getWidth] + 2 * $site_width}]
        if {$row_width + $width > $width_limit && [llength $row]} {
            lappend rows $row
            set row {}
            set row_width 0
        }
        lappend row $inst
        incr row_width $width
    }
    lappend rows $row
    set core [$block getCoreArea]
    set first_row [expr {$y - [llength $rows] * $row_height / 2}]
    set first_row [expr {min([$core yMax] - [llength $rows] * $row_height, max([$core yMin], $first_row))}]
    set first_row [expr {[$core yMin] + (($first_row - [$core yMin]) / $row_height) * $row_height}]
    set index 0
    foreach row $rows {
        set row_width 0
        foreach inst $row {
            incr row_width [expr {[[$inst getMaster] getWidth] + 2 * $site_width}]
        }
        set left [expr {$x - $row_width / 2}]
        set left [expr {[$core xMin] + (($left - [$core xMin]) / $site_width) * $site_width}]
        set row_y [expr {$first_row + $index * $row_height}]
        foreach inst $row {
            $inst setOrient [spare_row_orient $row_y]
            $inst setLocation [expr {$left + $site_width}] $row_y
            $inst setPlacementStatus PLACED
            incr left [expr {[[$inst getMaster] getWidth] + 2 * $site_width}]
        }
        incr index
    }
    return $cells
}

proc spare_row_orient {y} {
    foreach row [[ord::get_db_block] getRows] {
        if {[[$row getBBox] yMin] == $y} {
            return [$row getOrient]
        }
    }
    fail "no row at y [microns $y]"
}

# Tell whether a ring_clk flop lies within reach of a point
proc spare_ring_near {x y} {
    foreach inst $::spare_ring_flops {
        lassign [centre [$inst getBBox]] fx fy
        if {abs($fx - $x) + abs($fy - $y) <= [dbu $::spare_reach]} {
            return 1
        }
    }
    return 0
}

# Create every cluster, with its flops on their domain's clock, synchronized reset and scan enable
proc create_spares {} {
    set block [ord::get_db_block]
    set flops [flop_cells]
    set by_clock {core_clk {} ring_clk {}}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![dict exists $flops [$master getName]]} {
            continue
        }
        set clocks [sources [[$inst findITerm [dict get $flops [$master getName]]] getNet]]
        if {[llength $clocks] == 1 && [dict exists $by_clock $clocks]} {
            dict lappend by_clock $clocks $inst
        }
    }
    set ::spare_ring_flops [dict get $by_clock ring_clk]
    set domains [dict create scan_en [[$block findBTerm scan_en] getNet]]
    foreach clock {core_clk ring_clk} {
        dict set domains $clock clock [[$block findBTerm $clock] getNet]
        dict set domains $clock reset [spare_domain_reset [dict get $by_clock $clock]]
    }

    set sites [spare_sites]
    set count 0
    set macro_side 0
    set cells {}
    foreach site $sites {
        lappend cells {*}[spare_cluster $count $site $domains]
        incr macro_side [spare_macro_side $site]
        incr count
    }
    set ring 0
    foreach inst $cells {
        if {[string match *_flop* [$inst getName]] && [sources [[$inst findITerm CLK] getNet]] eq "ring_clk"} {
            incr ring
        }
    }
    puts "spares: $count clusters, $macro_side beside the macro rows, [llength $cells] cells, $ring flops on ring_clk"
    return $cells
}

# Tell whether a box lies in a row and clear of the fixed boxes
proc revision_tie_free {box fixed} {
    lassign $box x1 y1 x2 y2
    set inside 0
    foreach row [[ord::get_db_block] getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] == $y1 && [$row_box xMin] <= $x1 && [$row_box xMax] >= $x2} {
            set inside 1
        }
    }
    if {!$inside} {
        return 0
    }
    foreach other $fixed {
        lassign $other ox1 oy1 ox2 oy2
        if {$x1 < $ox2 && $x2 > $ox1 && $y1 < $oy2 && $y2 > $oy1} {
            return 0
        }
    }
    return 1
}

# Count the input pins on a net
proc revision_tie_loads {net} {
    if {$net eq "NULL"} {
        return 0
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

# Put each REVISION bit's idle tie against its driving tie, and fix both, so that a metal change can swap them
proc place_revision_ties {} {
    set block [ord::get_db_block]
    set ties {}
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[regexp {g_revision\[(\d+)\]\.u_bit\.u_(high|low)$} $name -> bit level]} {
            dict set ties $bit $level $inst
        }
    }
    if {[dict size $ties] != 8} {
        fail "found REVISION ties of [dict size $ties] bits, not 8"
    }
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [$inst getPlacementStatus] eq "FIRM"} {
            set box [$inst getBBox]
            lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict for {bit pair} $ties {
        if {![dict exists $pair high] || ![dict exists $pair low]} {
            fail "REVISION bit $bit lacks a tie: [dict keys $pair]"
        }
        set high [dict get $pair high]
        set low [dict get $pair low]
        # Take the tie whose net has a load for the driving one, since synthesis gives the idle one a net too
        set driving $high
        set idle $low
        if {![revision_tie_loads [[$high findITerm L_HI] getNet]]} {
            set driving $low
            set idle $high
        }
        set output [expr {$driving eq $high ? "L_HI" : "L_LO"}]
        if {![revision_tie_loads [[$driving findITerm $output] getNet]]} {
            fail "neither tie of REVISION bit $bit drives a load"
        }
        # Keep clear of the pairs fixed before, of macros and of the row ends
        lassign [$driving getLocation] x y
        set width [[$driving getMaster] getWidth]
        set idle_width [[$idle getMaster] getWidth]
        set site_width [[[$driving getMaster] getSite] getWidth]
        set placed 0
        for {set shift 0} {$shift < 200 && !$placed} {incr shift} {
            set left [expr {$x + ($shift % 2 ? -1 : 1) * (($shift + 1) / 2) * $site_width}]
            set box [list $left $y [expr {$left + $width + $idle_width}] [expr {$y + [[$driving getMaster] getHeight]}]]
            if {![revision_tie_free $box $fixed]} {
                continue
            }
            $driving setLocation $left $y
            $idle setOrient [$driving getOrient]
            $idle setLocation [expr {$left + $width}] $y
            lappend fixed $box
            set placed 1
        }
        if {!$placed} {
            fail "no room for the ties of REVISION bit $bit"
        }
        $driving setPlacementStatus FIRM
        $idle setPlacementStatus FIRM
    }
    puts "REVISION ties: 8 pairs side by side, fixed"
}

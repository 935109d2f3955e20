# Four-macro placement check against the floorplan and scan targets

source [file join [file dirname [info script]] .. load.tcl]

# Targets
set target_utilization 56.0
set utilization_band 2.0
set target_ratio 1.5
set ratio_band 0.15
set least_keepout {pin 7.5 back 3.7 ends 5.0}
set least_channel 100.0
set least_gap $column_gap
# The placer stops at a density overflow of 10%, so a region may end that far over the placement density
set region_density_limit [expr {1.1 * $placement_density}]
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk ring_clk}
set signal_range {Metal1 Metal5}
set clock_range {Metal4 Metal5}

# Open the placed stage, or an earlier one for the floorplan's own items
set stage [expr {[info exists ::env(PNR_CHECK_STAGE)] ? $::env(PNR_CHECK_STAGE) : "7_scan"}]
if {![regexp {^(\d+)_} $stage -> stage_number]} {
    fail "no stage number in $stage"
}
set placed [expr {$stage_number >= 6}]
read_db [stage_file $stage odb]
foreach lib $slow_libs {
    read_liberty $lib
}
if {[info exists ::env(PNR_CHECK_EDIT)]} {
    puts "editing the design with $::env(PNR_CHECK_EDIT) before the check"
    source $::env(PNR_CHECK_EDIT)
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set misses 0
set not_run {}
puts "checking $stage, [expr {$placed ? "placed" : "before placement"}]"

proc result {passed message} {
    global misses
    puts "[expr {$passed ? "pass" : "MISS"}]: $message"
    if {!$passed} {
        incr misses
    }
}

# Name an item that needs placed cells, which an earlier stage leaves out
proc needs_placement {item} {
    global not_run
    puts "not run before placement: $item"
    lappend not_run $item
}

proc within {value low high} {
    return [expr {$value >= $low - 1e-6 && $value <= $high + 1e-6}]
}

proc box_area {box} {
    lassign $box x1 y1 x2 y2
    return [expr {[microns [expr {$x2 - $x1}]] * [microns [expr {$y2 - $y1}]]}]
}

# Utilization by the specification's definition, for the scan netlist as placed first and as it stands
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + [master_area [$inst getMaster]]}]
    } else {
        set cell_area [expr {$cell_area + [master_area [$inst getMaster]]}]
    }
}
if {$placed} {
    set first [odb::dbDoubleProperty_find $block scan_netlist_utilization]
    set first_utilization [expr {$first eq "NULL" ? 0.0 : [$first getValue]}]

    # Lower the window's floor by one hold multiplexer for each flop behind a clock gate that synthesis
    # inferred, since the gate replaces that multiplexer. The gates of the sample history and the row loops
    # replaced none.
    set mux_area [master_area [[ord::get_db] findMaster sg13g2_mux2_1]]
    set gated 0
    foreach gate [$block getInsts] {
        if {[[$gate getMaster] getName] eq $clock_gate_cell && ![regexp $rtl_gated_units [$gate getName]]} {
            incr gated [expr {[llength [[[$gate findITerm GCLK] getNet] getITerms]] - 1}]
        }
    }
    set floor_drop [expr {100.0 * $gated * $mux_area / ($core_area - $macro_area)}]
    puts [format "note: %d flops behind clock gates lower the floor by %.1f points" $gated $floor_drop]
    result [within $first_utilization [expr {$target_utilization - $utilization_band - $floor_drop}] \
        [expr {$target_utilization + $utilization_band}]] \
        [format "utilization of the scan netlist at first placement %.1f%% (target %.1f%% -%.1f +%.1f)" \
        $first_utilization $target_utilization [expr {$utilization_band + $floor_drop}] $utilization_band]
} else {
    needs_placement "utilization of the scan netlist at first placement"
}
puts [format "note: utilization as it stands %.1f%% (%.0f um2 of cells in %.0f um2 free)" \
    [expr {100.0 * $cell_area / ($core_area - $macro_area)}] $cell_area [expr {$core_area - $macro_area}]]
set ratio [expr {double([$core dx]) / [$core dy]}]
result [within $ratio [expr {$target_ratio - $ratio_band}] [expr {$target_ratio + $ratio_band}]] \
    [format "core %.2f x %.2f um, ratio %.2f (target %.2f +- %.2f)" [microns [$core dx]] [microns [$core dy]] \
    $ratio $target_ratio $ratio_band]

# Macro rows, columns and orientations: bank 0 on the north row with its pins facing south, bank 1 on the
# south row facing north, lane j in column j, every pin edge onto the channel
set macros [swath_macros]
set rows [lsort -integer -decreasing -unique [lmap entry $macros {[[lindex $entry 0] getBBox] yMin}]]
set row_columns {}
foreach entry $macros {
    set box [[lindex $entry 0] getBBox]
    dict lappend row_columns [$box yMin] [$box xMin]
}
set paired 1
dict for {y xs} $row_columns {
    dict set row_columns $y [lsort -integer $xs]
    set paired [expr {$paired && [llength $xs] == 2}]
}
result [expr {[llength $rows] == 2 && $paired}] "macros in [llength $rows] rows of two (2 rows)"
foreach entry $macros {
    lassign $entry inst bank lane
    set box [$inst getBBox]
    set row [lsearch $rows [$box yMin]]
    set column [lsearch [dict get $row_columns [$box yMin]] [$box xMin]]
    set pin_y 0
    set pin_count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            lassign [centre [$iterm getBBox]] x y
            incr pin_y $y
            incr pin_count
        }
    }
    set faces [expr {$pin_y / $pin_count < ([$box yMin] + [$box yMax]) / 2 ? "south" : "north"}]
    set want_faces [expr {$bank == 0 ? "south" : "north"}]

    # Find the open space beyond the pin edge, up to the next macro or the core edge
    set space [expr {$faces eq "south" ? [$box yMin] - [$core yMin] : [$core yMax] - [$box yMax]}]
    foreach other $macros {
        set other_box [[lindex $other 0] getBBox]
        if {[$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax]} {
            continue
        }
        if {$faces eq "south" && [$other_box yMax] <= [$box yMin]} {
            set space [expr {min($space, [$box yMin] - [$other_box yMax])}]
        } elseif {$faces eq "north" && [$other_box yMin] >= [$box yMax]} {
            set space [expr {min($space, [$other_box yMin] - [$box yMax])}]
        }
    }
    result [expr {$row == $bank && $column == $lane && $faces eq $want_faces && [microns $space] >= $least_channel}] \
        [format "bank %d lane %d: row %d column %d %s, pins face %s onto %.1f um of channel" \
        $bank $lane [expr {$row + 1}] [expr {$column + 1}] [$inst getOrient] $faces [microns $space]]

    # Keep-outs: blocked for placement and free of cells
    set pin_depth [dbu [dict get $least_keepout pin]]
    set back_depth [dbu [dict get $least_keepout back]]
    set ends [dbu [dict get $least_keepout ends]]
    set below [expr {$faces eq "south" ? $pin_depth : $back_depth}]
    set above [expr {$faces eq "south" ? $back_depth : $pin_depth}]
    set x1 [expr {max([$core xMin], [$box xMin] - $ends)}]
    set y1 [expr {max([$core yMin], [$box yMin] - $below)}]
    set x2 [expr {min([$core xMax], [$box xMax] + $ends)}]
    set y2 [expr {min([$core yMax], [$box yMax] + $above)}]
    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {![$blockage isSoft] && [$area xMin] <= $x1 && [$area yMin] <= $y1 && [$area xMax] >= $x2 && [$area yMax] >= $y2} {
            set covered 1
        }
    }
    set intruders 0
    foreach cell [$block getInsts] {
        set cell_box [$cell getBBox]
        if {![[$cell getMaster] isBlock] && [$cell isPlaced] && [$cell_box xMax] > $x1 && [$cell_box xMin] < $x2 && \
                [$cell_box yMax] > $y1 && [$cell_box yMin] < $y2} {
            incr intruders
        }
    }
    result [expr {$covered && !$intruders}] \
        [format "bank %d lane %d keep-out %.2f um at the pins, %.2f at the back, %.2f at the ends: %s, %d cells inside" \
        $bank $lane [microns $pin_depth] [microns $back_depth] [microns $ends] \
        [expr {$covered ? "blocked" : "not blocked"}] $intruders]
}

# Column gap and strips: the gap as wide beside both rows and wide enough for the trunk and a strap pair,
# and the east strip as wide beside both rows
set macro_width [[[lindex $macros 0 0] getBBox] dx]
set macro_height [[[lindex $macros 0 0] getBBox] dy]
set edges {}
dict for {y xs} $row_columns {
    lassign $xs west_x east_x
    dict set edges $y [list $west_x [expr {$west_x + $macro_width}] $east_x [expr {$east_x + $macro_width}]]
}
lassign [dict get $edges [lindex $rows 0]] north_west north_gap_x1 north_gap_x2 north_east
lassign [dict get $edges [lindex $rows end]] south_west south_gap_x1 south_gap_x2 south_east
set north_gap [microns [expr {$north_gap_x2 - $north_gap_x1}]]
set south_gap [microns [expr {$south_gap_x2 - $south_gap_x1}]]
result [expr {abs($north_gap - $south_gap) < 1e-3 && $north_gap >= $least_gap - 1e-6}] \
    [format "column gap %.2f um beside the north row and %.2f um beside the south row (equal, at least %.0f)" \
    $north_gap $south_gap $least_gap]
set east_widths [lsort -unique [lmap {y edge} $edges {expr {[$core xMax] - [lindex $edge 3]}}]]
result [expr {[llength $east_widths] == 1}] \
    "east strip [join [lmap width $east_widths {format %.2f [microns $width]}] " and "] um wide beside the macro rows"

# Cell density of each region: the strips over the core's height outside the macros' end keep-outs, and
# the channel between the macros' pin-side keep-outs and across both macro columns and the gap
set ends [dbu [dict get $least_keepout ends]]
set pin_depth [dbu $keepout_pin_side]
set west_end [expr {min($north_west, $south_west)}]
set east_start [expr {max($north_east, $south_east)}]
set channel_y1 [expr {[lindex $rows end] + $macro_height}]
set channel_y2 [lindex $rows 0]
set region_boxes [dict create \
    "west strip" [list [$core xMin] [$core yMin] [expr {$west_end - $ends}] [$core yMax]] \
    "east strip" [list [expr {$east_start + $ends}] [$core yMin] [$core xMax] [$core yMax]] \
    channel [list $west_end [expr {$channel_y1 + $pin_depth}] $east_start [expr {$channel_y2 - $pin_depth}]]]
if {$placed} {
    set region_area [dict map {name box} $region_boxes {expr {0.0}}]
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock]} {
            continue
        }
        lassign [centre [$cell getBBox]] x y
        dict for {name box} $region_boxes {
            lassign $box x1 y1 x2 y2
            if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
                dict set region_area $name [expr {[dict get $region_area $name] + [master_area [$cell getMaster]]}]
            }
        }
    }
    dict for {name box} $region_boxes {
        set density [expr {[dict get $region_area $name] / [box_area $box]}]
        result [expr {$density <= $region_density_limit}] [format "%s: %.2f x %.2f um, cell density %.3f (at most %.2f)" \
            $name [microns [expr {[lindex $box 2] - [lindex $box 0]}]] [microns [expr {[lindex $box 3] - [lindex $box 1]}]] \
            $density $region_density_limit]
    }
} else {
    needs_placement "cell density of the strips and the channel"
}

# Pin sides: every sample pin on the west edge facing the channel, the pixels on the east edge beside it,
# the encoder, ring, scan, test and resets over the west strip, and core_clk over the column gap
proc side {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}
set pin_rules [list \
    {sample_.*} west channel \
    {encoder_.*} south strip \
    {pixel_.*} east channel \
    {(ring_.*|scan_.*|test_mode|core_rst_n)} north strip \
    {core_clk} north gap]
set wrong {}
set pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set want ""
    set span ""
    foreach {pattern edge where} $pin_rules {
        if {[regexp "^$pattern\$" $name]} {
            set want $edge
            set span $where
            break
        }
    }
    lassign [centre [$bterm getBBox]] x y
    set ok [expr {$want ne "" && [side $bterm] eq $want}]
    switch -- $span {
        channel { set ok [expr {$ok && [within $y $channel_y1 $channel_y2]}] }
        strip { set ok [expr {$ok && $x <= $west_end}] }
        gap { set ok [expr {$ok && [within $x $north_gap_x1 $north_gap_x2]}] }
    }
    incr pins
    if {!$ok} {
        lappend wrong [format "%s (%s at %.2f %.2f, outside the %s)" $name [side $bterm] [microns $x] [microns $y] \
            [expr {$span eq "strip" ? "west strip" : ($span eq "gap" ? "column gap" : $span)}]]
    }
}
result [expr {![llength $wrong]}] "$pins signal pins on their edges, [llength $wrong] elsewhere [join [lrange $wrong 0 9] {, }]"

# Scan chains from scan_in to scan_out, one clock each, ending on no synchronizer's first stage
if {$placed} {
    set flops [flop_cells]
    set scan_flops {}
    foreach inst [$block getInsts] {
        if {[dict exists $flops [[$inst getMaster] getName]]} {
            lappend scan_flops $inst
        }
    }
    set first_stages [first_stages $scan_flops]
    set stitched {}
    for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
        set input [$block findBTerm "scan_in\[$chain\]"]
        set output [$block findBTerm "scan_out\[$chain\]"]
        set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        set clocks {}
        set length 0
        set last ""
        set fault ""
        while {$net ne "NULL" && $fault eq ""} {
            if {$output ne "NULL" && [$output getNet] eq $net} {
                break
            }
            set next ""
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq $scan_data_pin} {
                    set next [$iterm getInst]
                }
            }
            if {$next eq "" || [dict exists $stitched $next]} {
                set fault [expr {$next eq "" ? "breaks after [expr {$last eq "" ? "scan_in" : [$last getName]}]" : "loops"}]
                break
            }
            dict set stitched $next $chain
            lappend clocks {*}[sources [[$next findITerm [dict get $flops [[$next getMaster] getName]]] getNet]]
            set enable [[$next findITerm $scan_enable_pin] getNet]
            if {$enable eq "NULL" || [sources $enable] ne "scan_en"} {
                set fault "[$next getName] has no scan enable"
            }
            set last $next
            set net [[$next findITerm Q] getNet]
            incr length
        }
        if {$fault eq "" && ($net eq "NULL" || $output eq "NULL")} {
            set fault "does not reach scan_out"
        }
        set clocks [lsort -unique $clocks]
        set want [lindex $chain_clocks $chain]
        if {$fault eq "" && $clocks ne $want} {
            set fault "clocked by {$clocks}"
        }
        if {$fault eq "" && $last in $first_stages} {
            set fault "ends on the first stage [$last getName]"
        }
        result [expr {$fault eq "" && $length > 0}] "chain $chain: $length flops on $want [expr {$fault eq "" ? "" : "- $fault"}]"
    }
    set loose [expr {[llength $scan_flops] - [dict size $stitched]}]
    result [expr {$loose == 0}] "[dict size $stitched] of [llength $scan_flops] flops in chains, $loose outside"
    set gates 0
    set free_gates 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in [clock_gate_cells]} {
            incr gates
            set enable [[$inst findITerm $scan_enable_pin] getNet]
            if {$enable eq "NULL" || [sources $enable] ne "scan_en"} {
                incr free_gates
            }
        }
    }
    result [expr {$free_gates == 0}] "$gates clock gates, $free_gates without scan_en on the test enable"
} else {
    needs_placement "scan chains and the clock gates' test enable"
}

# Routing layers, clock rule, padding and reserved tracks as the rules stage set them
set flops [flop_cells]
set rules [open [stage_file 3_rules tcl]]
set text [read $rules]
close $rules
set level {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        dict set level [$layer getName] [$layer getRoutingLevel]
    }
}
set signal_ok [expr {[regexp {set_routing_layers -signal (\w+)-(\w+) -clock (\w+)-(\w+)} $text -> low high clock_low clock_high]}]
if {$signal_ok} {
    set signal_ok [expr {[dict get $level $low] >= [dict get $level [lindex $signal_range 0]] && \
        [dict get $level $high] <= [dict get $level [lindex $signal_range 1]]}]
    result $signal_ok "signal routing on $low to $high (within [join $signal_range " to "])"
    result [expr {[list $clock_low $clock_high] eq $clock_range}] \
        "clock nets above the leaves on $clock_low to $clock_high ([join $clock_range " to "])"
} else {
    result 0 "no routing layers in the rules"
}
result [expr {[$block getMaxRoutingLayer] <= [dict get $level [lindex $signal_range 1]]}] \
    "highest routing layer of the design: level [$block getMaxRoutingLayer]"
set rule [$block findNonDefaultRule clock_double_spacing]
set doubled {}
if {$rule ne "NULL"} {
    foreach layer_rule [$rule getLayerRules] {
        set name [[$layer_rule getLayer] getName]
        if {$name in $clock_range && [$layer_rule getSpacing] >= 2 * [[$layer_rule getLayer] getSpacing]} {
            lappend doubled $name
        }
    }
}
result [expr {[lsort $doubled] eq [lsort $clock_range]}] "clock rule with double spacing on {$doubled}"
set padded [expr {[regexp {set_placement_padding -masters \{([^\}]*)\} -left (\d+) -right (\d+)} $text -> masters left right]}]
set unpadded {}
if {$padded} {
    foreach name [concat [dict keys $flops] [clock_gate_cells]] {
        if {$name ni $masters} {
            lappend unpadded $name
        }
    }
    set padded [expr {$left == 1 && $right == 1}]
}
result [expr {$padded && ![llength $unpadded]}] "one site of padding on flops and clock gates, missing on {$unpadded}"

# Padding as placed: neighbours in a row keep the sites that either cell asks for
if {$placed} {
    set site_width [[[[ord::get_db] findMaster $scan_flop] getSite] getWidth]
    set by_row {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] [expr {[[$inst getMaster] getName] in $masters}]]
        }
    }
    set crowded 0
    dict for {y cells} $by_row {
        set previous {}
        foreach cell [lsort -integer -index 0 $cells] {
            if {[llength $previous]} {
                set need [expr {([lindex $previous 2] + [lindex $cell 2]) * $site_width}]
                if {[lindex $cell 0] - [lindex $previous 1] < $need} {
                    incr crowded
                }
            }
            set previous $cell
        }
    }
    result [expr {$crowded == 0}] "$crowded neighbours closer than their padding"
} else {
    needs_placement "padding between placed neighbours"
}

# Reserved tracks blocked across the die
set layer [tech_layer $reserved_layer]
set tracks [[$block findTrackGrid $layer] getGridY]
set reserved 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
        set index [lsearch -exact $tracks [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {$index >= 0 && $index % 3 == 0} {
            incr reserved
        }
    }
}
set wanted [expr {([llength $tracks] + 2) / 3}]
result [expr {$reserved == $wanted}] "$reserved of $wanted reserved $reserved_layer tracks blocked across the die"

# Top layers: TopMetal1 for supplies only, nothing on TopMetal2
set top_faults 0
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach wire [$net getSWires] {
        foreach sbox [$wire getWires] {
            if {![$sbox isVia] && (([$sbox getTechLayer] eq [tech_layer $chip_layer]) || \
                    (!$supply && [$sbox getTechLayer] eq [tech_layer $supply_layer]))} {
                incr top_faults
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set name [[$box getTechLayer] getName]
            if {$name eq $chip_layer || ($name eq $supply_layer && [$bterm getSigType] ni {POWER GROUND})} {
                incr top_faults
            }
        }
    }
}
result [expr {!$top_faults}] "$supply_layer holds only supplies and $chip_layer nothing: $top_faults shapes out of place"

# Pass only on every item, and say which items an early stage left out
if {$misses} {
    puts "placement check: $misses misses"
    exit 1
}
if {[llength $not_run]} {
    puts "placement check: the floorplan's items met at $stage, [llength $not_run] items need placement and were not run"
} else {
    puts "placement check: all targets met"
}

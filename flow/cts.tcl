# Clock tree

source [file join [file dirname [info script]] load.tcl]
open_stage 7_scan 1 {slow fast}
apply_rules
set block [ord::get_db_block]
set core [$block getCoreArea]
set_wire_estimates

# Estimate wires from the extraction rules, since the layers' own values read a long wire's load a third low
set_extraction_rules_file $extraction_rules

# Find the column gap between the macro columns
foreach entry [swath_macros] {
    lassign $entry inst bank pair
    dict set macro_box $bank $pair [$inst getBBox]
}
set gap_x [expr {([[dict get $macro_box 1 0] xMax] + [[dict get $macro_box 1 1] xMin]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

# Split each gated word into branches of at most eight flops by halving the group across its longer side,
# and give each branch a buffer at its centre, held from the tree builder and the repairs
proc branch_groups {pins size {span 0}} {
    set xs [lmap pin $pins { lindex $pin 1 }]
    set ys [lmap pin $pins { lindex $pin 2 }]
    set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $pins] <= $size && ($span == 0 || $extent <= $span || [llength $pins] == 1)} {
        return [list $pins]
    }
    set xs [lmap pin $pins { lindex $pin 1 }]
    set ys [lmap pin $pins { lindex $pin 2 }]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $index $pins]
    set step [expr {$span == 0 ? $size : $::gate_branch_size}]
    set groups [expr {([llength $pins] + $step - 1) / $step}]
    set half [expr {$groups > 1 ? ($groups / 2) * $step : [llength $pins] / 2}]
    return [concat [branch_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
        [branch_groups [lrange $sorted $half end] $size $span]]
}

set branches {}
# Copy a gate for each part of its word that lies beyond the gate's reach, since the gate has one
# size and can't drive a long wire
set copies 0
foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne $clock_gate_cell} {
        continue
    }
    set pins {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [centre [[$iterm getInst] getBBox]] x y
            lappend pins [list $iterm $x $y]
        }
    }
    set parts [branch_groups $pins $gate_group_bits [dbu $gate_reach]]
    foreach part [lrange $parts 1 end] {
        incr copies
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$copies"]
        foreach pin {CLK GATE SCE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$copy getName]_clock"]
        [$copy findITerm GCLK] connect $net
        foreach pin $part {
            [lindex $pin 0] disconnect
            [lindex $pin 0] connect $net
        }
        $copy setLocation [lindex [lindex $part 0] 1] [lindex [lindex $part 0] 2]
        $copy setPlacementStatus PLACED
    }
}
detailed_placement
puts "$copies clock gates copied for parts of words beyond a gate's reach"

foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne $clock_gate_cell} {
        continue
    }
    set pins {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [centre [[$iterm getInst] getBBox]] x y
            lappend pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
        }
    }
    set gate_x 0
    set gate_y 0
    set groups [branch_groups $pins $gate_branch_size]
    foreach group $groups {
        set x [expr {([tcl::mathop::+ {*}[lmap pin $group { lindex $pin 1 }]]) / [llength $group]}]
        set y [expr {([tcl::mathop::+ {*}[lmap pin $group { lindex $pin 2 }]]) / [llength $group]}]
        lappend branches [insert_buffer -buffer_cell $gate_branch_buffer \
            -load_pins [get_pins [lmap pin $group { lindex $pin 0 }]] -location [list [microns $x] [microns $y]] \
            -buffer_name "[$gate getName]_branch" -net_name "[$gate getName]_branch"]
        set gate_x [expr {$gate_x + $x / [llength $groups]}]
        set gate_y [expr {$gate_y + $y / [llength $groups]}]
    }

    # Move the gate to the middle of its branches, since it has one size and can't drive a long wire
    $gate setLocation [expr {round($gate_x - [[$gate getMaster] getWidth] / 2)}] [expr {round($gate_y)}]
}
detailed_placement
set_dont_touch $branches
puts "[llength $branches] branch buffers under the clock gates"

# Feed neighbouring clock gates of each clock through one shared buffer at their centre, at most eight
# gates within the feed reach that drive about as many branch buffers, so that the gates behind one feed
# buffer lag it alike and the tree builder can balance them as one sink. Without a feed buffer the gates hang on the upper nets of the tree, and the
# router takes a net that reaches a gate's clock pin for a leaf net, free of the clock layers.
set kept {}
foreach clock $clock_ports {
    set classes {}
    foreach iterm [[$block findNet $clock] getITerms] {
        set gate [$iterm getInst]
        if {[[$gate getMaster] getName] in [clock_gate_cells]} {
            lassign [centre [$gate getBBox]] x y
            set branches [expr {[llength [[[$gate findITerm GCLK] getNet] getITerms]] - 1}]
            set class [expr {$branches <= 2 ? $branches : ($branches <= 4 ? 4 : 8)}]
            dict lappend classes $class [list "[$gate getName]/[[$iterm getMTerm] getName]" $x $y]
        }
    }
    set groups {}
    dict for {class pins} $classes {
        lappend groups {*}[branch_groups $pins $gate_feed_group [dbu $gate_feed_reach]]
    }
    foreach group $groups {
        set x [expr {([tcl::mathop::+ {*}[lmap pin $group { lindex $pin 1 }]]) / [llength $group]}]
        set y [expr {([tcl::mathop::+ {*}[lmap pin $group { lindex $pin 2 }]]) / [llength $group]}]
        lappend kept [insert_buffer -buffer_cell $gate_feed_buffer -load_pins [get_pins [lmap pin $group { lindex $pin 0 }]] \
            -location [list [microns $x] [microns $y]] -buffer_name clock_gate_feed -net_name clock_gate_feed]
    }
}
puts "[llength $kept] feed buffers for the clock gates"

# Put a buffer at the clock pin and the root at the block's centre, in the column gap, so that the trunk
# between them runs down the gap and the tree spreads from the middle. Both are kept through the repairs.
set clock_pin [$block findBTerm core_clk]
set row_height [[[[ord::get_db] findMaster $scan_flop] getSite] getHeight]
lassign [centre [$clock_pin getBBox]] pin_x pin_y
set root [insert_buffer -buffer_cell $clock_root_buffer -net core_clk \
    -location [list [microns $gap_x] [microns $centre_y]] -buffer_name clock_root -net_name clock_root]
set entry [insert_buffer -buffer_cell $clock_root_buffer -net core_clk \
    -location [list [microns $pin_x] [microns [expr {[$core yMax] - $row_height / 2}]]] -buffer_name clock_entry -net_name clock_trunk]
detailed_placement
set_dont_touch [concat $kept [list $root $entry]]

# Build the trees on both clocks, behind the clock gates too. The tree is built without regard to the
# data paths, because the timing-driven tree clocks the macros up to 0.9 ns ahead of their capture registers.
# Leaf clusters span at most the leaf reach, because a spare flop alone in its cluster's corner otherwise
# joins a leaf across a macro corner and gets a slow clock edge.
# Build only the trees above the gates' feed buffers, so that each gated branch keeps its one level of
# branch buffers, and the tree builder balances the gates by the delay behind them.
set_max_fanout $clock_cluster_size [current_design]
set root_net [get_nets -of_objects [get_pins -of_objects $root -filter "direction == output"]]
set tree_nets [list [get_full_name $root_net] [[[$block findBTerm ring_clk] getNet] getName]]
clock_tree_synthesis -clk_nets $tree_nets \
    -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_leaf_reach \
    -max_skew $clock_max_skew \
    -max_slew $clock_max_slew \
    -apply_ndr none \
    -no_timing
report_cts

# Put each feed buffer back at the centre of its gates, since the tree builder can move it, and a feed net
# across the block then runs past the reserved tracks on the clock layers
set returned 0
foreach inst [$block getInsts] {
    if {![string match clock_gate_feed* [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set feed [$iterm getNet]
        }
    }
    set xs {}
    set ys {}
    foreach load [$feed getITerms] {
        if {[$load isInputSignal]} {
            lassign [centre [[$load getInst] getBBox]] x y
            lappend xs $x
            lappend ys $y
        }
    }
    set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
    set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
    lassign [centre [$inst getBBox]] buffer_x buffer_y
    if {abs($buffer_x - $x) + abs($buffer_y - $y) > [dbu $clock_leaf_reach] / 10} {
        $inst setLocation [expr {round($x - [[$inst getMaster] getWidth] / 2)}] [expr {round($y)}]
        incr returned
    }
}
detailed_placement
puts "$returned feed buffers put back at the centre of their gates"

# Hold the spare flops from every later repair, now that the tree reaches their clock pins
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}*_flop* [$inst getName]]} {
        $inst setDoNotTouch 1
        incr spare_flops
    }
}
puts "$spare_flops spare flops held"

# Time with the tree's own latencies and the port budgets that follow it
set ::clock_tree_built 1
read_constraints
release_test_mode
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_clock_skew -hold

# Check every gated branch's shape. The skew is checked on the saved stage.
set misses 0
set worst_gate_slew 0.0
foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne $clock_gate_cell} {
        continue
    }
    set output [$gate findITerm GCLK]
    set loads 0
    foreach iterm [[$output getNet] getITerms] {
        if {$iterm eq $output} {
            continue
        }
        incr loads
        set buffer [$iterm getInst]
        set flops_under 0
        foreach load [[[$buffer findITerm X] getNet] getITerms] {
            if {[$load isInputSignal]} {
                incr flops_under
            }
        }
        if {![string match *_branch* [$buffer getName]] || $flops_under > $gate_branch_size} {
            puts "MISS: [$gate getName] drives [$buffer getName] with $flops_under loads, not a branch buffer of at most $gate_branch_size flops"
            incr misses
        }
    }
    if {$loads > $gate_branch_size} {
        puts "MISS: [$gate getName] drives $loads branch buffers"
        incr misses
    }
    set slew [get_property [get_pins [$gate getName]/GCLK] slew_max_rise]
    set worst_gate_slew [expr {max($worst_gate_slew, $slew)}]
}
puts [format "gate outputs: worst slew %.1f ps at the slow corner" [expr {1000 * $worst_gate_slew}]]
if {$misses} {
    fail "$misses misses in the gated branches"
}

# Put a buffer on every port that switches, then repair limits, setup and hold on the tree
buffer_ports
detailed_placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

# Keep the clock rule to vias whose pads on the clock layers stay within one grid step of the wire across
# the layer's direction, and add that step to the rule's spacing, which is measured from the wire. A pad
# any wider comes within double spacing of the next wire or of a reserved track.
set rule [$block findNonDefaultRule clock_double_spacing]
set grid_step [[ord::get_db_tech] getManufacturingGrid]
set rule_layers [lmap name $clock_layers {tech_layer $name}]
set rule_vias {}
foreach via [[ord::get_db_tech] getVias] {
    set fits [$via isDefault]
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer in $rule_layers} {
            set across [expr {[$layer getDirection] eq "HORIZONTAL" ? [$box getDY] : [$box getDX]}]
            if {$across > [$layer getWidth] + 2 * $grid_step} {
                set fits 0
            }
        }
    }
    if {$fits} {
        $rule addUseVia $via
        lappend rule_vias [$via getName]
    }
}
foreach layer $rule_layers {
    set layer_rule [$rule getLayerRule $layer]
    $layer_rule setSpacing [expr {[$layer_rule getSpacing] + $grid_step}]
}
puts "clock rule vias: $rule_vias"

# Give the clock nets above the leaves the double-spacing rule
set upper 0
dict for {net leaf} [clock_nets] {
    if {!$leaf} {
        assign_ndr -ndr clock_double_spacing -net [$net getName]
        incr upper
    }
}
puts "clock rule on $upper nets above the leaves"

# Report the scan enable's buffer tree
set tree_cells 0
set widest 0
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        incr loads
        set inst [$iterm getInst]
        set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            incr tree_cells
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    set widest [expr {max($widest, $loads)}]
}
puts "scan_en tree: $tree_cells buffers and inverters, largest fanout $widest"

# Report timing at both corners
report_clock_latency
report_clock_skew
report_clock_skew -hold
report_tns
report_tns -min
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_check_types -max_fanout -max_slew -max_capacitance -violators
save_stage 8_cts

# Routed ECO

source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
set ::routed_eco 1

# Mend the routed block, and in a second round what the first round's routes left
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set start [expr {$round == 1 ? "11_final" : "12_eco"}]
open_stage $start 1 {slow fast}
apply_rules
release_test_mode
hold_scan_enable_from_ring
set block [ord::get_db_block]
set_thread_count $route_threads

# Time the routed block on wires extracted at each corner's RC
extract_corners {slow fast}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
tee -variable limits -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set limit_misses [regexp -all -line {VIOLATED} $limits]
puts [format "round %d, routed: setup %.3f ns, hold %.3f ns, %d limit violations" $round $setup $hold $limit_misses]

# Leave the block as routed when nothing is left to mend. The views are copied, not written again,
# because extraction drops the router's patches from the database in memory.
set far_leaves [far_leaf_sinks $clock_leaf_reach]
puts "[llength $far_leaves] leaf clock nets with sinks beyond $clock_leaf_reach um of their driver"
if {$round > 1} {
    set far_leaves {}
}
if {$setup >= 0 && $hold >= 0 && !$limit_misses && ![llength $far_leaves]} {
    puts "nothing to mend: round $round leaves the block as routed"
    if {$start ne "12_eco"} {
        foreach suffix {odb def v} {
            file copy -force [stage_file $start $suffix] [stage_file 12_eco $suffix]
        }
    }
    exit 0
}

# Repair setup and hold on the extracted wires, then the limits of what that left, and route what changed
remove_fillers
set upper [upper_clock_nets]
global_route -start_incremental

# Move each far sink to the nearest leaf of the same clock source whose driver is within reach and has a
# load to spare. Only leaf nets change, so the tree above the leaves stays as routed.
set leaves {}
dict for {net leaf} [clock_nets] {
    if {$leaf} {
        lappend leaves $net
    }
}

# Leave out the nets that feed clock gates where the settings ask for it. They arrive a gate and a branch
# buffer ahead of the leaves, so a register moved onto one is clocked about 0.2 ns early at slow.
set gate_feeds {}
if {[info exists far_sink_leaves_only] && $far_sink_leaves_only} {
    set gates [clock_gate_cells]
    foreach other $leaves {
        foreach iterm [$other getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] in $gates} {
                dict set gate_feeds $other 1
            }
        }
    }
    puts "[dict size $gate_feeds] nets that feed clock gates left out as places for far sinks"
}
foreach entry $far_leaves {
    lassign $entry net pins
    set source [clock_source $net]
    foreach pin $pins {
        set iterm [$block findITerm [string map {\\ ""} $pin]]
        if {$iterm eq "NULL"} {
            set iterm [$block findITerm $pin]
        }
        lassign [centre [[$iterm getInst] getBBox]] sink_x sink_y
        set best ""
        foreach other $leaves {
            if {$other eq $net || [llength [$other getITerms]] > $clock_cluster_size || [clock_source $other] ne $source \
                || [dict exists $gate_feeds $other]} {
                continue
            }
            foreach driver [$other getITerms] {
                if {![$driver isOutputSignal]} {
                    continue
                }
                lassign [centre [[$driver getInst] getBBox]] x y
                set distance [expr {abs($x - $sink_x) + abs($y - $sink_y)}]
                if {$distance <= [dbu $clock_leaf_reach] && ($best eq "" || $distance < $best_distance)} {
                    set best $other
                    set best_distance $distance
                }
            }
        }
        if {$best eq ""} {
            puts "leaf [$net getName]: no leaf within reach for $pin"
            continue
        }
        set held [[$iterm getInst] isDoNotTouch]
        [$iterm getInst] setDoNotTouch 0
        $iterm disconnect
        $iterm connect $best
        [$iterm getInst] setDoNotTouch $held
        puts [format "leaf %s: %s moved to %s, %.1f um from its driver" [$net getName] $pin [$best getName] [microns $best_distance]]
    }
}

repair_timing -setup -hold -hold_margin $hold_margin
repair_design -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin

# Hold the clock tree's cells in place while the repairs are legalized, so that the routed clock nets
# above the leaves stay whole and can be set aside
set tree {}
foreach net $upper {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend tree $inst
        }
    }
}
detailed_placement
foreach inst [lsort -unique $tree] {
    $inst setPlacementStatus PLACED
}
global_connect
global_route -end_incremental

# Leave the clock nets above the leaves out of the antenna repair, because they keep their routes and a
# diode added to one would stay unconnected
foreach net $upper {
    $net setSpecial
}
repair_antennas $antenna_cell -ratio_margin $antenna_margin
bring_back $upper

# Route what changed around the clock nets above the leaves, and check the whole block
route_around_clocks $upper [stage_file 12_eco_route_drc rpt]
detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
    -check_only -output_drc [stage_file 12_eco_drc rpt]
filler_placement $fill_cells
global_connect
check_placement
check_antennas

save_stage 12_eco
write_verilog -remove_cells $fill_cells [stage_file 12_eco v]

# Report the mended block on wires extracted again
extract_corners {slow fast}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

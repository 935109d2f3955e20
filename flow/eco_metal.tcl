# Metal-only ECO

source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
open_stage 12_base 1 {slow fast}
apply_rules
release_test_mode
hold_scan_enable_from_ring
set block [ord::get_db_block]
set patch $::env(ECO_PATCH)
puts "eco: $patch on a copy of the released routed block"

# Report the worst setup and hold slack at each corner
proc corner_slacks {when} {
    set slacks {}
    foreach corner {slow fast} {
        set setup [sta::worst_slack -max -corner $corner]
        set hold [sta::worst_slack -min -corner $corner]
        puts [format "eco: %s, %s corner: setup %.3f ns, hold %.3f ns" $when $corner $setup $hold]
        dict set slacks $corner setup $setup
        dict set slacks $corner hold $hold
    }
    return $slacks
}

# Count the slew, capacitance and fanout violations
proc limit_violations {when} {
    tee -variable limits -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    puts "eco: $when, [regexp -all -line {VIOLATED} $limits] slew, capacitance and fanout violations"
}

# Time the base on wires extracted at each corner's RC
extract_corners {slow fast}
set base_slacks [corner_slacks before]
limit_violations before

# Record every cell as placed, to hold the patch and the router to metal
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        lassign [$inst getLocation] x y
        dict set places [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
    return $places
}
set base_cells [cell_places]
puts "eco: [dict size $base_cells] cells in the base"

# Patch commands: pin connections and new nets on existing cells
set clock_net_names [dict create {*}[concat {*}[lmap net [dict keys [clock_nets]] {list [$net getName] 1}]]]
set touched {}

# Find an instance or net by its name as written, or with the brackets escaped as the database keeps them
proc eco_find {kind name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set object [[ord::get_db_block] find$kind $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    return "NULL"
}

proc eco_instance {name} {
    set inst [eco_find Inst $name]
    if {$inst eq "NULL"} {
        fail "patch: no instance $name"
    }
    return $inst
}

# Free a dont_touch spare or net for the patch, and mark it again once the patch is in
set held_back {}
proc eco_free {kind object} {
    global held_back
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend held_back $kind [$object getName]
    }
}

proc eco_pin {name pin} {
    set inst [eco_instance $name]
    eco_free Inst $inst
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "patch: $name has no pin $pin"
    }
    if {[$iterm getSigType] in {POWER GROUND}} {
        fail "patch: $name/$pin is a supply pin"
    }
    return $iterm
}

proc eco_touch {net} {
    global touched clock_net_names
    if {[dict exists $clock_net_names [$net getName]]} {
        fail "patch: [$net getName] is a clock net, which a metal-only change leaves alone"
    }
    eco_free Net $net
    dict set touched [$net getName] 1
}

proc eco_net {name} {
    if {[eco_find Net $name] ne "NULL"} {
        fail "patch: net $name exists already"
    }
    eco_touch [odb::dbNet_create [ord::get_db_block] $name]
    puts "patch: new net $name"
}

proc eco_disconnect {name pin} {
    set iterm [eco_pin $name $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        fail "patch: $name/$pin is not connected"
    }
    eco_touch $net
    $iterm disconnect
    puts "patch: $name/$pin taken off [$net getName]"
}

proc eco_connect {name pin net_name} {
    set iterm [eco_pin $name $pin]
    if {[$iterm getNet] ne "NULL"} {
        fail "patch: $name/$pin is on [[$iterm getNet] getName]; disconnect it first"
    }
    set net [eco_find Net $net_name]
    if {$net eq "NULL"} {
        fail "patch: no net $net_name"
    }
    eco_touch $net
    $iterm connect $net
    puts "patch: $name/$pin put on $net_name"
}

# Apply the patch inside an incremental global route
global_route -start_incremental
source $patch
if {![dict size $touched]} {
    fail "patch: $patch changes no connection"
}

# Refuse a patch that created, removed, moved or resized a cell
proc compare_cells {base_cells when} {
    set now [cell_places]
    set added [llength [lmap name [dict keys $now] {expr {[dict exists $base_cells $name] ? [continue] : $name}}]]
    set removed 0
    set moved 0
    set resized 0
    dict for {name place} $base_cells {
        if {![dict exists $now $name]} {
            incr removed
            continue
        }
        set other [dict get $now $name]
        if {[lindex $place 0] ne [lindex $other 0]} {
            incr resized
        }
        if {[lrange $place 1 3] ne [lrange $other 1 3]} {
            incr moved
        }
    }
    puts "eco: $when: cells added $added, removed $removed, moved $moved, resized $resized"
    if {$added || $removed || $moved || $resized} {
        fail "$when changed cells, which a metal-only change must not"
    }
}
compare_cells $base_cells "patch"

# Check each touched net for one driver. A net left with its driver alone stays, as the idle tie of
# each REVISION bit does in the base.
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers != 1} {
        fail "patch: $name has $drivers drivers and $loads loads"
    }
    puts "patch: $name has a driver and $loads loads"
}
set touched [dict keys $touched]
foreach {kind name} $held_back {
    set object [$block find$kind $name]
    if {$object ne "NULL"} {
        $object setDoNotTouch 1
    }
}

# Take off the touched nets' wires and plan their routes again
set base_lengths {}
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    dict set base_lengths $name 0.0
    if {$wire ne "NULL"} {
        dict set base_lengths $name [microns [$wire getLength]]
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
puts "eco: [llength $touched] nets to route: $touched"

# Let the router cure antennas with metal alone. Its default cure may insert diodes, and a metal-only
# change adds no cell.
rename detailed_route detailed_route_with_cells
proc detailed_route {args} {
    detailed_route_with_cells -bridge_antennas {*}$args
}

# Stand in for the chip's routes with wires on the reserved tracks, as the routing stage does, so that
# every wire keeps the chip wire's spacing. The blockages come back before saving.
set layer [tech_layer $reserved_layer]
set die [$block getDieArea]
set chip_routes [odb::dbNet_create $block chip_reserved_tracks]
$chip_routes setSpecial
set chip_wire [odb::dbSWire_create $chip_routes ROUTED]
set reserved_boxes {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend reserved_boxes $corners
        odb::dbSBox_create $chip_wire $layer {*}$corners STRIPE
        odb::dbObstruction_destroy $obstruction
    }
}
puts "eco: [llength $reserved_boxes] reserved tracks drawn for the route"

# Route the touched nets around the clock nets above the leaves, with every other net held as routed
set upper [upper_clock_nets]
set held [set_aside_except [concat [lmap name $touched {$block findNet $name}] $upper]]
puts "eco: [llength $held] other nets held as routed"
route_around_clocks $upper [stage_file 12_eco_route_drc rpt]
bring_back $held
detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
    -check_only -output_drc [stage_file 12_eco_drc rpt]
proc drc_count {} {
    set channel [open [stage_file 12_eco_drc rpt]]
    set count [regexp -all -line {^violation type} [read $channel]]
    close $channel
    return $count
}
set violations [drc_count]

# Route again with the neighbours free to make way where the held route left violations
if {$violations} {
    puts "eco: $violations violations with the other nets held; routing again with the neighbours free"
    route_around_clocks $upper [stage_file 12_eco_route_drc rpt]
    detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
        -check_only -output_drc [stage_file 12_eco_drc rpt]
    set violations [drc_count]
}
odb::dbNet_destroy $chip_routes
foreach corners $reserved_boxes {
    odb::dbObstruction_create $block $layer {*}$corners
}
if {$violations} {
    fail "$violations routing violations left, listed in [stage_file 12_eco_drc rpt]"
}
compare_cells $base_cells "route"

# Check antennas. A net that breaks the rule needs a spare diode from the patch, since no cell is added.
set antenna_report [stage_file 12_eco_antenna rpt]
if {[check_antennas -report_file $antenna_report]} {
    set diodes [lmap inst [$block getInsts] {
        expr {[string match "${spare_prefix}*" [$inst getName]] && [[$inst getMaster] getName] eq $antenna_cell \
            && [[lindex [$inst getITerms] 0] getNet] eq "NULL" ? $inst : [continue]}
    }]
    set breaking 0
    foreach name $touched {
        if {![check_antennas -net $name]} {
            continue
        }
        incr breaking
        lassign [centre [[[$block findNet $name] getWire] getBBox]] x y
        set best ""
        foreach diode $diodes {
            lassign [centre [$diode getBBox]] diode_x diode_y
            set distance [expr {abs($diode_x - $x) + abs($diode_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $diode
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            puts "eco: $name breaks the antenna rule and no spare diode is free"
        } else {
            set pin [[[lindex [$best getITerms] 0] getMTerm] getName]
            puts [format "eco: %s breaks the antenna rule; add to the patch: eco_connect %s %s %s (%.1f um from its wire)" \
                $name [$best getName] $pin $name [microns $best_distance]]
        }
    }
    fail "the block breaks the antenna rule, on $breaking of the touched nets; see $antenna_report"
}

save_stage 12_eco
write_verilog -remove_cells $fill_cells [stage_file 12_eco v]

# Count the nets whose wires differ from the base's, touched or not
proc def_nets {file} {
    set channel [open $file]
    set nets {}
    set inside 0
    set name ""
    while {[gets $channel line] >= 0} {
        if {!$inside} {
            set inside [string match "NETS *" $line]
            continue
        }
        if {[string match "END NETS*" $line]} {
            break
        }
        if {[regexp {^\s*- (\S+)} $line -> name]} {
            dict set nets $name $line
        } else {
            dict append nets $name "\n$line"
        }
    }
    close $channel
    return $nets
}
set base_nets [def_nets [stage_file 12_base def]]
set eco_nets [def_nets [stage_file 12_eco def]]
set moved {}
set rerouted 0
dict for {name entry} $eco_nets {
    if {[dict exists $base_nets $name] && [dict get $base_nets $name] eq $entry} {
        continue
    }
    incr rerouted
    if {$name ni $touched} {
        lappend moved $name
    }
}
set gone [llength [lmap name [dict keys $base_nets] {expr {[dict exists $eco_nets $name] ? [continue] : $name}}]]
puts "eco: nets rerouted $rerouted, of which [llength $moved] untouched, moved by the router: [lrange $moved 0 19]"
if {$gone} {
    fail "$gone nets of the base are missing"
}

# Time the changed block on wires extracted again
extract_corners {slow fast}
set eco_slacks [corner_slacks after]
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    puts [format "eco: %s, %.1f um of wire, %.1f um in the base" $name \
        [expr {$wire eq "NULL" ? 0.0 : [microns [$wire getLength]]}] [dict get $base_lengths $name]]
}
foreach name $touched {
    puts "eco: worst setup through $name"
    report_checks -through [get_nets $name] -path_delay max -format end -digits 3
    foreach corner {slow fast} {
        puts "eco: worst hold through $name at the $corner corner"
        report_checks -through [get_nets $name] -path_delay min -corner $corner -format end -digits 3
    }
}
limit_violations after

# Refuse a change that leaves a negative slack worse than the base's. Hold that a new path misses is met
# with spare delay cells in the patch.
set missed 0
foreach corner {slow fast} {
    foreach check {setup hold} {
        set before [dict get $base_slacks $corner $check]
        set after [dict get $eco_slacks $corner $check]
        if {$after < 0 && $after < $before} {
            puts [format "eco: %s missed at the %s corner: %.3f ns, %.3f ns in the base" $check $corner $after $before]
            report_checks -corner $corner -path_delay [expr {$check eq "setup" ? "max" : "min"}] -format full_clock_expanded \
                -fields {capacitance slew} -digits 3
            incr missed
        }
    }
}
if {$missed} {
    fail "the change misses setup or hold at $missed corner checks; see the paths above"
}

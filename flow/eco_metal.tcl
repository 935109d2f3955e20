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

proc eco_iterm {name pin} {
    set iterm [[eco_instance $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "patch: $name has no pin $pin"
    }
    return $iterm
}

proc eco_pin {name pin} {
    set iterm [eco_iterm $name $pin]
    eco_free Inst [$iterm getInst]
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

# Queries for the patch, which find nets and cells by the names that the RTL gives them and by their
# connections, so that a new base needs no new generated names. Each prints what it found.
proc eco_name {object} {
    return [string map {\\[ [ \\] ]} [$object getName]]
}

proc eco_net_object {name} {
    set net [eco_find Net $name]
    if {$net eq "NULL"} {
        fail "query: no net $name"
    }
    return $net
}

# Net on a pin
proc eco_pin_net {name pin} {
    set net [[eco_iterm $name $pin] getNet]
    if {$net eq "NULL"} {
        fail "query: $name/$pin is not connected"
    }
    return [eco_name $net]
}

# Net on the only connected output of an instance
proc eco_output_net {name} {
    set nets {}
    foreach iterm [[eco_instance $name] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [eco_name [$iterm getNet]]
        }
    }
    if {[llength $nets] != 1} {
        fail "query: $name has [llength $nets] connected outputs"
    }
    return [lindex $nets 0]
}

# Loads of a net as {instance pin} pairs, and its driver
proc eco_loads {net_name} {
    set loads {}
    foreach iterm [[eco_net_object $net_name] getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads [list [eco_name [$iterm getInst]] [[$iterm getMTerm] getName]]
        }
    }
    return $loads
}

proc eco_driver {net_name} {
    foreach iterm [[eco_net_object $net_name] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list [eco_name [$iterm getInst]] [[$iterm getMTerm] getName]]
        }
    }
    fail "query: $net_name has no driving cell"
}

# Inputs of a cell as {pin net} pairs
proc eco_inputs {name} {
    set inputs {}
    foreach iterm [[eco_instance $name] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [list [[$iterm getMTerm] getName] [eco_name [$iterm getNet]]]
        }
    }
    return $inputs
}

proc eco_master {name} {
    return [[[eco_instance $name] getMaster] getName]
}

# Register by its RTL name, whatever cell type suffix synthesis added, and its output net
set eco_flop_masters [flop_cells]
proc eco_register {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set inst_name [eco_name $inst]
        if {($inst_name eq $name || [string first "$name\$" $inst_name] == 0)
            && [dict exists $::eco_flop_masters [[$inst getMaster] getName]]} {
            lappend found $inst_name
        }
    }
    if {![llength $found]} {
        fail "query: no register named $name"
    }
    if {[llength $found] > 1} {
        fail "query: [llength $found] registers named $name: $found"
    }
    return [lindex $found 0]
}

proc eco_register_net {name} {
    set register [eco_register $name]
    set net [eco_output_net $register]
    puts "query: register $name is $register, on net $net"
    return $net
}

# Registers in the fan-in cone of a net, through combinational cells
proc eco_cone_registers {net_name} {
    set registers {}
    set seen {}
    set pending [list $net_name]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        set driver ""
        foreach iterm [[eco_net_object $net] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            continue
        }
        if {[dict exists $::eco_flop_masters [[$driver getMaster] getName]]} {
            lappend registers [eco_name $driver]
            continue
        }
        foreach input [eco_inputs [eco_name $driver]] {
            lappend pending [lindex $input 1]
        }
    }
    return [lsort -unique $registers]
}

# Register whose output reaches a pin through buffers, inverters and delay cells alone, as a repair leaves
# it, and its output net. An odd count of inverters on the way is refused.
proc eco_register_of {name pin} {
    set net [eco_pin_net $name $pin]
    set inverters 0
    set cells {}
    while 1 {
        lassign [eco_driver $net] driver
        set master [eco_master $driver]
        if {[dict exists $::eco_flop_masters $master]} {
            break
        }
        set library_cell [lindex [get_lib_cells */$master] 0]
        set inputs [eco_inputs $driver]
        if {[llength $inputs] != 1 || !([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])} {
            fail "query: $name/$pin reaches $driver ($master) before a register"
        }
        incr inverters [get_property $library_cell is_inverter]
        lappend cells $driver
        set net [lindex $inputs 0 1]
    }
    if {$inverters % 2} {
        fail "query: $name/$pin takes the inverse of register $driver"
    }
    puts "query: $name/$pin is fed by register $driver on $net, through [llength $cells] cells: $cells"
    return [list $driver $net]
}

# Input that a pin is ANDed with inside its cell's AND term
proc eco_and_partner {name pin} {
    set master [eco_master $name]
    if {[regexp {^sg13g2_(nand2|and2)_} $master]} {
        set pairs {A B B A}
    } elseif {[regexp {^sg13g2_a21o?i?_} $master]} {
        set pairs {A1 A2 A2 A1}
    } elseif {[regexp {^sg13g2_a22oi_} $master]} {
        set pairs {A1 A2 A2 A1 B1 B2 B2 B1}
    } else {
        fail "query: $name ($master) has no AND term to read $pin from"
    }
    if {![dict exists $pairs $pin]} {
        fail "query: pin $pin of $name ($master) is not in an AND term"
    }
    set partner [dict get $pairs $pin]
    set net [eco_pin_net $name $partner]
    puts "query: $name/$pin is ANDed with $partner on $net"
    return $net
}

# Read multiplexer cell of a REVISION bit: the one load of the tie of the pair that the bit uses now
proc eco_revision_term {bit} {
    set pair "u_ring.u_registers.g_revision\[$bit\].u_bit"
    set used {}
    foreach tie {u_low u_high} {
        set loads [eco_loads [eco_output_net $pair.$tie]]
        if {[llength $loads]} {
            lappend used $tie $loads
        }
    }
    if {[llength $used] != 2 || [llength [lindex $used 1]] != 1} {
        fail "query: REVISION bit $bit has ties with loads: $used"
    }
    lassign $used tie loads
    lassign [lindex $loads 0] cell pin
    puts "query: REVISION bit $bit is read from $pair.$tie by $cell/$pin ([eco_master $cell])"
    return [list $tie $cell $pin]
}

# Spare cluster with every named role free, nearest to the points by summed distance. A point is an
# instance or an {instance pin} pair. With ring set, the cluster's flop1 must be on ring_clk.
proc eco_point {point} {
    lassign $point name pin
    if {$pin eq ""} {
        return [centre [[eco_instance $name] getBBox]]
    }
    return [centre [[eco_iterm $name $pin] getBBox]]
}

proc eco_spare_free {inst} {
    set tied [format "%s%s_tied" $::spare_prefix [lindex [split [string range [$inst getName] [string length $::spare_prefix] end] _] 0]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[dict exists $::eco_flop_masters [[$inst getMaster] getName]]} {
            if {$pin eq "D" && ($net eq "NULL" || [$net getName] ne $tied)} {
                return 0
            }
        } elseif {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
                return 0
            }
        } elseif {$net eq "NULL" || [$net getName] ne $tied} {
            return 0
        }
    }
    return 1
}

proc eco_cluster {roles points {ring 0}} {
    set clusters {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^${::spare_prefix}(\\d+)_(\\w+)\$" [$inst getName] -> number role]} {
            dict lappend clusters $number $role $inst
        }
    }
    set places [lmap point $points {eco_point $point}]
    set best ""
    dict for {number members} $clusters {
        set usable 1
        foreach role $roles {
            if {![dict exists $members $role] || ![eco_spare_free [dict get $members $role]]} {
                set usable 0
            }
        }
        if {$ring && (![dict exists $members flop1]
            || [[clock_source [[[dict get $members flop1] findITerm CLK] getNet]] getName] ne "ring_clk")} {
            set usable 0
        }
        if {!$usable} {
            continue
        }
        set xs [lmap {role inst} $members {lindex [centre [$inst getBBox]] 0}]
        set ys [lmap {role inst} $members {lindex [centre [$inst getBBox]] 1}]
        set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        set distances [lmap place $places {expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}}]
        set total [tcl::mathop::+ {*}$distances]
        if {$best eq "" || $total < $best_total} {
            set best $number
            set best_total $total
            set best_distances $distances
            set best_place [list $x $y]
        }
    }
    if {$best eq ""} {
        fail "query: no spare cluster has $roles free"
    }
    set prefix "${::spare_prefix}${best}_"
    puts [format "query: cluster %s at (%.1f, %.1f) um, %s um from %s" $prefix \
        [microns [lindex $best_place 0]] [microns [lindex $best_place 1]] \
        [join [lmap distance $best_distances {format %.1f [microns $distance]}] ", "] \
        [join [lmap point $points {join $point /}] ", "]]
    return $prefix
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
set obstructions [dict create {*}[concat {*}[lmap obstruction [$block getObstructions] {list $obstruction 1}]]]
proc drc_count {} {
    set channel [open [stage_file 12_eco_drc rpt]]
    set count [regexp -all -line {^violation type} [read $channel]]
    close $channel
    return $count
}

# A held wire can shut in a pin that the base left unrouted, such as the idle tie of a REVISION bit, and
# the router then stops on a pin without an access point. Take its blockages off and free the neighbours.
if {[catch {route_around_clocks $upper [stage_file 12_eco_route_drc rpt]} message]} {
    puts "eco: the route with the other nets held stopped: $message"
    foreach obstruction [$block getObstructions] {
        if {![dict exists $obstructions $obstruction]} {
            odb::dbObstruction_destroy $obstruction
        }
    }
    bring_back $upper
    bring_back $held
    set violations -1
} else {
    bring_back $held
    detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
        -check_only -output_drc [stage_file 12_eco_drc rpt]
    set violations [drc_count]
}

# Route again with the neighbours free to make way where the held route left violations
if {$violations} {
    puts "eco: [expr {$violations < 0 ? "a pin without access" : "$violations violations"}] with the other nets held;\
        routing again with the neighbours free"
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

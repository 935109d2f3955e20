# Layout stage procedures

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

proc stage_file {stage suffix} {
    return [file join $::results $stage.$suffix]
}

# Read the constraints and stop on any warning, since a line that matches nothing only warns
proc read_constraints {} {
    set sdc $::env(PNR_SDC)
    tee -variable sdc_log -quiet [list read_sdc $sdc]
    set problems [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $sdc_log]
    if {[llength $problems]} {
        puts [join $problems "\n"]
        fail "$sdc has [llength $problems] lines that warn"
    }
    # Hold the late derate at the sign-off figure, whatever the constraints set
    set_timing_derate -late $::late_derate
    puts "constraints: $sdc read cleanly"
}

# Open the netlist, or the database of the previous stage, at the slow corner or at the named ones
proc open_stage {previous {constraints 1} {corners slow}} {
    if {$previous eq ""} {
        read_lef $::tech_lef
        read_lef $::cell_lef
        read_lef $::sram_lef
    } else {
        read_db [stage_file $previous odb]
    }
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach lib [dict get $::corner_libs $corner] {
                read_liberty -corner $corner $lib
            }
        }
    } else {
        foreach lib [dict get $::corner_libs $corners] {
            read_liberty $lib
        }
    }
    if {$previous eq ""} {
        read_verilog $::env(PNR_NETLIST)
        link_design $::design
    }
    if {$constraints} {
        read_constraints
    }
}

proc save_stage {stage} {
    write_db [stage_file $stage odb]
    write_def [stage_file $stage def]
    puts "saved $stage"
}

# Look up a technology layer by name
proc tech_layer {name} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} {
        fail "no layer $name in the technology"
    }
    return $layer
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Find the swath buffer macros by master, with bank and column (pair or lane) from the instance path
proc swath_macros {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::sram_master} {
            continue
        }
        set name [string map {\\ ""} [$inst getName]]
        if {![regexp $::macro_name_pattern $name -> bank pair]} {
            fail "no bank and column in the macro name $name"
        }
        lappend macros [list $inst $bank $pair]
    }
    if {[llength $macros] != $::macro_count} {
        fail "found [llength $macros] macros of $::sram_master, not $::macro_count"
    }
    return $macros
}

# Find the flip-flop library cells and their clock pins by the clock-to-output arc
proc flop_cells {} {
    set flops {}
    foreach cell [get_lib_cells */*] {
        if {[get_property $cell is_clock_gate] || [get_property $cell is_memory] || [get_property $cell is_macro]} {
            continue
        }
        foreach arc_set [$cell timing_arc_sets] {
            if {[$arc_set role] eq "Reg Clk to Q"} {
                dict set flops [get_property $cell name] [[$arc_set from] name]
            }
        }
    }
    return $flops
}

proc clock_gate_cells {} {
    set gates {}
    foreach cell [get_lib_cells */*] {
        if {[get_property $cell is_clock_gate]} {
            lappend gates [get_property $cell name]
        }
    }
    return $gates
}

proc master_area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Apply the rule settings that the database does not keep
proc apply_rules {} {
    source [stage_file 3_rules tcl]
}

# Estimate wires from the kit's layers
proc set_wire_estimates {} {
    set_wire_rc -signal -layers $::estimate_layers
    set_wire_rc -clock -layers $::clock_layers
}

# Find the input ports that drive a net, through buffers, inverters, clock gates and muxes
set timing_inputs {}
proc input_pins {master} {
    global timing_inputs
    set name [$master getName]
    if {![dict exists $timing_inputs $name]} {
        set pins {}
        foreach arc_set [[get_lib_cells */$name] timing_arc_sets] {
            if {[$arc_set role] eq "combinational"} {
                lappend pins [[$arc_set from] name]
            }
        }
        dict set timing_inputs $name [lsort -unique $pins]
    }
    return [dict get $timing_inputs $name]
}
set net_sources {}
proc sources {net} {
    global net_sources
    if {[dict exists $net_sources $net]} {
        return [dict get $net_sources $net]
    }
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend found [$bterm getName]
        }
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        set inst [$driver getInst]
        foreach pin [input_pins [$inst getMaster]] {
            set input [[$inst findITerm $pin] getNet]
            if {$input ne "NULL"} {
                lappend found {*}[sources $input]
            }
        }
    }
    set found [lsort -unique $found]
    dict set net_sources $net $found
    return $found
}

# Find the first stages of synchronizers, named in the RTL: flops of one instance that feed another of its flops
proc first_stages {flops} {
    set instance_names {}
    foreach source [glob -directory $::env(PNR_RTL) *.sv] {
        set channel [open $source]
        set text [read $channel]
        close $channel
        foreach module $::synchronizer_modules {
            foreach {match name} [regexp -all -inline "\\m$module\\s*(?:#\\s*\\(\[^;\]*?\\)\\s*)?(\\w+)\\s*\\(" $text] {
                lappend instance_names $name
            }
        }
    }
    set instance_names [lsort -unique $instance_names]
    if {![llength $instance_names]} {
        fail "no instances of $::synchronizer_modules in $::env(PNR_RTL)"
    }
    set groups {}
    foreach inst $flops {
        set path [split [string map {\\ ""} [$inst getName]] ./]
        foreach name $instance_names {
            set level [lsearch -exact [lrange $path 0 end-1] $name]
            if {$level >= 0} {
                dict lappend groups [join [lrange $path 0 $level] .] $inst
            }
        }
    }
    set found {}
    dict for {group members} $groups {
        set stage {}
        foreach inst $members {
            set output [[$inst findITerm Q] getNet]
            foreach other $members {
                if {$other ne $inst && $output ne "NULL" && [[$other findITerm D] getNet] eq $output} {
                    set stage $inst
                }
            }
        }
        if {$stage eq ""} {
            fail "no first stage found in $group"
        }
        lappend found $stage
        puts "synchronizer $group: first stage [$stage getName]"
    }
    return $found
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Walk the clock networks from the clock ports through buffers, inverters and clock gates. A net is a
# leaf when it reaches the clock pin of a register, a macro or a clock gate, or leaves a clock gate. The
# nets around a gate are short, inside one word's neighbourhood, and need no rule of their own.
proc clock_nets {} {
    set block [ord::get_db_block]
    set flops [flop_cells]
    set gates [clock_gate_cells]
    set nets {}
    set queue {}
    foreach port $::clock_ports {
        lappend queue [[$block findBTerm $port] getNet]
    }
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $nets $net]} {
            continue
        }
        set leaf 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$iterm isOutputSignal]} {
                if {[$master getName] in $gates} {
                    set leaf 1
                }
                continue
            }
            if {[$master isBlock] || [dict exists $flops [$master getName]]} {
                set leaf 1
                continue
            }
            if {[$master getName] in $gates} {
                set leaf 1
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
        dict set nets $net $leaf
    }
    return $nets
}

# Take test_mode out of timing once the tree is built. Both sign-off modes hold it constant, and timed
# at the functional period its removal checks into the reset tree get hold cells that slow the reset.
proc release_test_mode {} {
    set_false_path -from [get_ports test_mode]
}

# List the clock nets above the leaves
proc upper_clock_nets {} {
    set upper {}
    dict for {net leaf} [clock_nets] {
        if {!$leaf} {
            lappend upper $net
        }
    }
    return $upper
}

# Collect a net's shapes as {layer x1 y1 x2 y2 via}, from its routed wire and its special wires
proc net_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shape_iterator [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shape_iterator begin $wire
        while {[$shape_iterator next $shape]} {
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                lassign [$shape getViaXY] x y
                foreach box [$via getBoxes] {
                    if {[$box getTechLayer] ne "NULL"} {
                        lappend shapes [list [$box getTechLayer] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}] 1]
                    }
                }
            } else {
                lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] 0]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                lassign [$sbox getViaXY] x y
                foreach box [$via getBoxes] {
                    if {[$box getTechLayer] ne "NULL"} {
                        lappend shapes [list [$box getTechLayer] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}] 1]
                    }
                }
            } else {
                lappend shapes [list [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] 0]
            }
        }
    }
    return $shapes
}

# Count a clock net's shapes below the clock layers that lie farther than the reach from every cell and
# port that the net connects
proc low_clock_shapes {net reach} {
    set lowest [[tech_layer [lindex $::clock_layers 0]] getRoutingLevel]
    set ends {}
    foreach iterm [$net getITerms] {
        lappend ends [[$iterm getInst] getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend ends [$bterm getBBox]
    }
    set count 0
    foreach shape [net_shapes $net] {
        lassign $shape layer x1 y1 x2 y2
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= $lowest} {
            continue
        }
        set near 0
        foreach box $ends {
            if {$x1 <= [$box xMax] + $reach && [$box xMin] - $reach <= $x2 && \
                    $y1 <= [$box yMax] + $reach && [$box yMin] - $reach <= $y2} {
                set near 1
                break
            }
        }
        if {!$near} {
            incr count
        }
    }
    return $count
}

# Set every net but the given ones aside as special, so that a router leaves it be, and return them
proc set_aside_except {nets} {
    set kept [dict create {*}[concat {*}[lmap net $nets {list $net 1}]]]
    set aside {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && ![dict exists $kept $net]} {
            $net setSpecial
            lappend aside $net
        }
    }
    return $aside
}

proc bring_back {nets} {
    foreach net $nets {
        $net clearSpecial
    }
}

# Time scan_en against core_clk as early as it comes with ring_clk at the slow corner, where the two trees
# differ most. The shift mode checks hold on it from both clocks, which the flow's constraints leave out
# ahead of the routed ECO, ports included.
proc hold_scan_enable_from_ring {} {
    set lead [expr {[mean_clock_arrival ring_clk slow] - [mean_clock_arrival core_clk slow]}]
    if {$lead < 0} {
        set_input_delay {*}[at_mean_arrival core_clk] -min $lead -add_delay [get_ports scan_en]
        puts [format "scan_en held against core_clk from %.3f ns" $lead]
    }
}

# Extract the block once with the nominal rules, then write a copy of the SPEF for each corner with its
# capacitance unit scaled, and return the files by corner
proc corner_parasitics {corners} {
    dict for {layer ohms} $::cut_resistance {
        [tech_layer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::extraction_rules
    file mkdir [file join $::results rc]
    set nominal [file join $::results rc nominal.spef]
    write_spef $nominal
    set input [open $nominal]
    set text [read $input]
    close $input
    set files {}
    foreach corner $corners {
        set scale [dict get $::corner_capacitance $corner]
        set spef [file join $::results rc $corner.spef]
        set output [open $spef w]
        puts -nonewline $output [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
        close $output
        puts [format "parasitics at the %s corner: capacitance scaled by %.2f, %s" $corner $scale $spef]
        lappend files $corner $spef
    }
    return $files
}

# Read each timing corner of the session's parasitics
proc extract_corners {corners} {
    foreach {corner spef} [corner_parasitics $corners] {
        if {[llength $corners] > 1} {
            read_spef -corner $corner $spef
        } else {
            read_spef $spef
        }
    }
}

# Route the signals with the given clock nets set aside as they are, because a signal route that may move
# them pushes some below the clock layers, where routing them again does not converge. A set-aside net is
# kept only at the kit's spacing, so its wires on the clock layers are covered with blockages one spacing
# wider on each side, which keep the clock rule's double spacing.
proc route_around_clocks {clocks drc_file} {
    set block [ord::get_db_block]
    set lowest [[tech_layer [lindex $::clock_layers 0]] getRoutingLevel]
    set blockages {}
    foreach net $clocks {
        foreach shape [net_shapes $net] {
            lassign $shape layer x1 y1 x2 y2
            if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < $lowest} {
                continue
            }
            set extra [$layer getSpacing]
            lappend blockages [odb::dbObstruction_create $block $layer [expr {$x1 - $extra}] [expr {$y1 - $extra}] \
                [expr {$x2 + $extra}] [expr {$y2 + $extra}]]
        }
        $net setSpecial
    }
    puts "[llength $blockages] blockages keep the signals at double spacing from [llength $clocks] clock nets"
    detailed_route -bottom_routing_layer [lindex $::signal_layers 0] -top_routing_layer [lindex $::signal_layers end] \
        -output_drc $drc_file -verbose 1
    foreach blockage $blockages {
        odb::dbObstruction_destroy $blockage
    }
    bring_back $clocks
}

# Find the leaf clock nets with sinks farther than the reach from their driver, as {net far_pins x y}
# with the far sinks' centre. The tree builder can join registers on both sides of a macro row into one
# cluster, and the long leaf wire then slows the clock edge at the far ones.
proc far_leaf_sinks {reach} {
    set found {}
    dict for {net leaf} [clock_nets] {
        if {!$leaf} {
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            continue
        }
        lassign [centre [$driver getBBox]] driver_x driver_y
        set pins {}
        set x 0
        set y 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            lassign [centre [[$iterm getInst] getBBox]] sink_x sink_y
            if {abs($sink_x - $driver_x) + abs($sink_y - $driver_y) > [dbu $reach]} {
                lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                set x [expr {$x + $sink_x}]
                set y [expr {$y + $sink_y}]
            }
        }
        if {[llength $pins]} {
            lappend found [list $net $pins [microns [expr {$x / [llength $pins]}]] [microns [expr {$y / [llength $pins]}]]]
        }
    }
    return $found
}

# Follow a clock net up through buffers to the net that a clock gate, another cell or a port drives
proc clock_source {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return $net
        }
        set cell [lindex [get_lib_cells */[[$driver getMaster] getName]] 0]
        if {![get_property $cell is_buffer]} {
            return $net
        }
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
            }
        }
        if {$input eq ""} {
            return $net
        }
        set net $input
    }
}

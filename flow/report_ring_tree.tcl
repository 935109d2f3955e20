# ring_clk tree of a routed layout

source [file join $::env(FLOW_DIR) load.tcl]
set out $::env(RING_OUT)
set stage [expr {[info exists ::env(RING_STAGE)] ? $::env(RING_STAGE) : "12_eco"}]
puts "ring tree: $stage of $::results"

# Read the layout, the slow libraries and sign-off's slow parasitics, as the views do
read_db [stage_file $stage odb]
foreach lib [dict get $corner_libs slow] {
    read_liberty $lib
}
set spef $::env(RING_SPEF)
if {$spef ne ""} {
    read_spef $spef
}
set ::clock_tree_built 1
read_constraints
if {$spef ne ""} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]
foreach clock $clock_ports {
    puts [format "ring tree: mean arrival of %s with the port's driver %.3f ns" $clock [mean_clock_arrival $clock]]
}

# Drop the clock ports' driving cells as the views do
set resolved [file join $out func_slow.sdc]
write_sdc -digits 6 $resolved
set channel [open $resolved]
set text [read $channel]
close $channel
set dropped [regsub -all -line "^set_driving_cell .*\\\[get_ports \\{([join $clock_ports |])\\}\\\]\n" $text "" text]
if {$dropped != [llength $clock_ports]} {
    fail "found $dropped driving cells on the clock ports"
}
set model_sdc [file join $out func_slow_model.sdc]
set channel [open $model_sdc w]
puts -nonewline $channel $text
close $channel
set_mode model
read_sdc $model_sdc
if {$spef ne ""} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}
foreach clock $clock_ports {
    puts [format "ring tree: mean arrival of %s without the port's driver %.3f ns" $clock [mean_clock_arrival $clock]]
}

# Resize the named tree buffers in memory, for a what-if
if {[info exists ::env(RING_RESIZE)]} {
    foreach {inst cell} $::env(RING_RESIZE) {
        replace_cell $inst $cell
        puts "ring tree: $inst resized to $cell in memory"
    }
    foreach clock $clock_ports {
        puts [format "ring tree: mean arrival of %s after resizing %.3f ns" $clock [mean_clock_arrival $clock]]
    }
}

# Measure a routed net's wire by layer, in microns along each segment
proc wire_by_layer {net} {
    set lengths {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        set layer [[$shape getTechLayer] getName]
        set width [[$shape getTechLayer] getWidth]
        set length [expr {max([$shape getDX], [$shape getDY]) - $width}]
        dict incr lengths $layer [expr {max($length, 0)}]
    }
    return $lengths
}

proc pin_arrival {name} {
    set pin [get_pins $name]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    return [list $late $early]
}

# Name a sink's group by its instance path
proc sink_group {name} {
    foreach {pattern group} {
        {^u_ring\.} ring
        {^u_config\.} config
        {^u_status\.} status
        {^u_ring_reset\.|^u_core_running_sync\.} reset
        {^spare_} spare
    } {
        if {[regexp $pattern $name]} {
            return $group
        }
    }
    return other
}

# Walk the tree from the port through buffers, inverters and clock gates
set flops [flop_cells]
set gates [clock_gate_cells]
set port [$block findBTerm ring_clk]
lassign [centre [$port getBBox]] port_x port_y
puts [format "ring tree: port at %.2f %.2f um" [microns $port_x] [microns $port_y]]
set nodes [open [file join $out nodes.txt] w]
set nets_file [open [file join $out nets.txt] w]
set sinks_file [open [file join $out sinks.txt] w]
puts $nodes "# level name master x y late early parent"
puts $nets_file "# level net driver loads hpwl wire_by_layer driver_x driver_y load_xy..."
puts $sinks_file "# level name group x y late early parent"
set queue [list [list [$port getNet] 0 $port_x $port_y port]]
while {[llength $queue]} {
    lassign [lindex $queue 0] net level driver_x driver_y driver_name
    set queue [lrange $queue 1 end]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set name [$inst getName]
        set pin_name "$name/[[$iterm getMTerm] getName]"
        lassign [centre [$inst getBBox]] x y
        lappend loads [microns $x] [microns $y]
        lassign [pin_arrival $pin_name] late early
        if {[[$inst getMaster] isBlock] || [dict exists $flops $master]} {
            puts $sinks_file [format "%d %s %s %.2f %.2f %.4f %.4f %s" [expr {$level + 1}] $name [sink_group $name] \
                [microns $x] [microns $y] $late $early $driver_name]
            continue
        }
        puts $nodes [format "%d %s %s %.2f %.2f %.4f %.4f %s" [expr {$level + 1}] $name $master [microns $x] [microns $y] $late $early $driver_name]
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [list [$output getNet] [expr {$level + 1}] $x $y $name]
            }
        }
    }
    set box [$net getTermBBox]
    set hpwl [microns [expr {[$box getDX] + [$box getDY]}]]
    set lengths [wire_by_layer $net]
    set layers {}
    dict for {layer length} $lengths {
        lappend layers "$layer=[format %.1f [microns $length]]"
    }
    puts $nets_file [format "%d %s %s %d %.1f %s %.2f %.2f %s" $level [$net getName] $driver_name \
        [expr {[llength $loads] / 2}] $hpwl [join [expr {[llength $layers] ? $layers : {none}}] ,] \
        [microns $driver_x] [microns $driver_y] $loads]
}
close $nodes
close $nets_file
close $sinks_file

# Record the outline and the macros
set geometry [open [file join $out geometry.txt] w]
set core [$block getCoreArea]
set die [$block getDieArea]
puts $geometry [format "die %.2f %.2f %.2f %.2f" [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
puts $geometry [format "core %.2f %.2f %.2f %.2f" [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
foreach entry [swath_macros] {
    lassign $entry inst bank pair
    set box [$inst getBBox]
    puts $geometry [format "macro %d %d %.2f %.2f %.2f %.2f" $bank $pair [microns [$box xMin]] [microns [$box yMin]] \
        [microns [$box xMax]] [microns [$box yMax]]]
}
puts $geometry [format "port ring_clk %.2f %.2f" [microns $port_x] [microns $port_y]]
set core_port [$block findBTerm core_clk]
lassign [centre [$core_port getBBox]] x y
puts $geometry [format "port core_clk %.2f %.2f" [microns $x] [microns $y]]
foreach name {clock_root clock_entry} {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        lassign [centre [$inst getBBox]] x y
        puts $geometry [format "inst %s %.2f %.2f" $name [microns $x] [microns $y]]
    }
}
close $geometry
puts "ring tree: written to $out"

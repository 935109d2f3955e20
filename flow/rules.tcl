# Manufacturability rules

source [file join [file dirname [info script]] load.tcl]
open_stage 2_scan_swap
set block [ord::get_db_block]
set settings {}

# Keep signals to their layers and clocks above the leaves to theirs
lappend settings "set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]"

# Double the kit's spacing on the clock layers, for the tree's upper nets
set spacings {}
foreach name $clock_layers {
    lappend spacings $name [expr {2 * [microns [[tech_layer $name] getSpacing]]}]
}
create_ndr -name clock_double_spacing -spacing $spacings
puts "clock rule clock_double_spacing: spacing $spacings um"

# Pad flops, clock gates and cells with many signal pins by one site on each side
set padded [concat [dict keys [flop_cells]] [clock_gate_cells]]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {![$master isCore]} {
            continue
        }
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {$signal_pins >= $padding_least_pins} {
            lappend padded [$master getName]
        }
    }
}
set padded [lsort -unique $padded]
lappend settings "set_placement_padding -masters {$padded} -left $padding_sites -right $padding_sites"
puts "padding of $padding_sites site on [llength $padded] masters: $padded"

# Block every third track of the reserved layer across the whole die, for the chip's own routes
set layer [tech_layer $reserved_layer]
set grid [$block findTrackGrid $layer]
set tracks [$grid getGridY]
set half_width [expr {[$layer getWidth] / 2}]
set die [$block getDieArea]
set reserved 0
for {set i 0} {$i < [llength $tracks]} {incr i $reserved_every} {
    set y [lindex $tracks $i]
    odb::dbObstruction_create $block $layer [$die xMin] [expr {$y - $half_width}] [$die xMax] [expr {$y + $half_width}]
    incr reserved
}
puts [format "reserved %d tracks of %s, %.2f um apart, first at %.2f um" $reserved $reserved_layer \
    [microns [expr {$reserved_every * [$layer getPitch]}]] [microns [lindex $tracks 0]]]

# Write the settings that later stages apply after opening
set settings_file [open [stage_file 3_rules tcl] w]
puts $settings_file [join $settings "\n"]
close $settings_file
foreach command $settings {
    eval $command
}

save_stage 3_rules

# Four-macro pins by edge

source [file join [file dirname [info script]] .. load.tcl]
open_stage 3_rules
apply_rules
set block [ord::get_db_block]

# Measure the channel, strips and column gap from the placed macros
foreach entry [swath_macros] {
    lassign $entry inst bank lane
    dict set box $bank $lane [$inst getBBox]
}
set core [$block getCoreArea]
set west_end [microns [[dict get $box 0 0] xMin]]
set gap_start [microns [[dict get $box 0 0] xMax]]
set gap_end [microns [[dict get $box 0 1] xMin]]
set channel_low [microns [[dict get $box 1 0] yMax]]
set channel_high [microns [[dict get $box 0 0] yMin]]
set west_strip [list [microns [$core xMin]] $west_end]

proc ports {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
            }
        }
    }
    if {![llength $names]} {
        fail "no ports match $patterns"
    }
    return [lsort -dictionary $names]
}

proc bits {name low high} {
    set names {}
    for {set i $low} {$i <= $high} {incr i} {
        lappend names "$name\[$i\]"
    }
    return $names
}

# West: every sample pin faces the channel, rows 0 to 3 in its north part and rows 4 to 7 in its south
# part, with the column controls in a band between them
set band [expr {($channel_high - $channel_low) / 10}]
set middle [expr {($channel_high + $channel_low) / 2}]
set north_part [list [expr {$middle + $band / 2}] $channel_high]
set south_part [list $channel_low [expr {$middle - $band / 2}]]
set control_band [list [expr {$middle - $band / 2}] [expr {$middle + $band / 2}]]
set_io_pin_constraint -pin_names [bits sample_data 0 55] -region left:[join $north_part -] -group -order
set_io_pin_constraint -pin_names [bits sample_data 56 111] -region left:[join $south_part -] -group -order
set_io_pin_constraint -pin_names {sample_valid sample_sweep_start sample_reverse} -region left:[join $control_band -]
puts [format "west: sample rows 0 to 3 at y %.2f to %.2f um, rows 4 to 7 at %.2f to %.2f um, controls between" \
    {*}$north_part {*}$south_part]

# South: encoder below the tracker in the west strip
set_io_pin_constraint -pin_names [ports {encoder_*}] -region bottom:[join $west_strip -]

# East: pixels beside the output queue, across the channel
set_io_pin_constraint -pin_names [ports {pixel_*}] -region right:$channel_low-$channel_high

# North: ring, scan, test and resets above the west strip
set_io_pin_constraint -pin_names [ports {ring_* scan_* test_mode core_rst_n}] -region top:[join $west_strip -]

# North: core clock into the column gap, for a trunk down its middle to the root in the channel
set layer [tech_layer $pin_layer_vertical]
set track [microns [$layer getPitch]]
set clock_x [expr {round(($gap_start + $gap_end) / 2 / $track) * $track}]
place_pin -pin_name core_clk -layer $pin_layer_vertical -location [list $clock_x [microns [[$block getDieArea] yMax]]] \
    -force_to_die_boundary
puts [format "core_clk at x %.2f um, column gap %.2f to %.2f um" $clock_x $gap_start $gap_end]

# Place the other pins by wire length within their regions
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

save_stage 4_pins

# Clock insertion delay and skew of the routed block

source [file join [file dirname [info script]] load.tcl]

set stage [expr {[info exists ::env(PNR_CHECK_STAGE)] ? $::env(PNR_CHECK_STAGE) : "12_eco"}]
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
puts "checking the clocks of $stage in mode $mode at the $corner corner"
read_db [stage_file $stage odb]
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
if {[info exists ::env(PNR_CHECK_EDIT)]} {
    puts "editing the design with $::env(PNR_CHECK_EDIT) before the check"
    source $::env(PNR_CHECK_EDIT)
}
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints

# Read the corner's own parasitics, or estimate them on the tree stage before routing, where skew is held
# to a tighter limit to leave room for routing
if {$stage eq "8_cts"} {
    release_test_mode
    estimate_parasitics -placement
    set clock_skew_limit $tree_skew_limit
} else {
    extract_corners $corner
}

# Take the clock pins of registers and macros as the sinks. A clock gate's pin is a node of the tree,
# which the tree builder clocks early on purpose, so it is left out.
set flops [flop_cells]
set sinks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $flops [$master getName]]} {
        lappend sinks "[$inst getName]/[dict get $flops [$master getName]]"
    } elseif {[$master isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
                set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
                if {[get_property $pin is_register_clock]} {
                    lappend sinks [get_full_name $pin]
                }
            }
        }
    }
}

# Sort the sinks by clock and find the latest and earliest arrivals, derates included
set arrivals {}
foreach name $sinks {
    set pin [get_pins $name]
    foreach clock [get_property $pin clocks] {
        set clock_name [get_name $clock]
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![dict exists $arrivals $clock_name]} {
            dict set arrivals $clock_name [list 0 $late $name $early $name]
        }
        lassign [dict get $arrivals $clock_name] count latest latest_pin earliest earliest_pin
        if {$late > $latest} {
            set latest $late
            set latest_pin $name
        }
        if {$early < $earliest} {
            set earliest $early
            set earliest_pin $name
        }
        dict set arrivals $clock_name [list [incr count] $latest $latest_pin $earliest $earliest_pin]
    }
}

set misses 0
foreach clock $clock_ports {
    if {![dict exists $arrivals $clock]} {
        puts "MISS: $clock reaches no register or macro"
        incr misses
        continue
    }
    lassign [dict get $arrivals $clock] count latest latest_pin earliest earliest_pin
    set skew [expr {$latest - $earliest}]
    set passed [expr {$latest <= $clock_insertion_limit && $skew <= $clock_skew_limit}]
    puts [format "%s: %s %s %s: %d sinks, insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f)" \
        [expr {$passed ? "pass" : "MISS"}] $clock $mode $corner $count $latest $clock_insertion_limit $skew $clock_skew_limit]
    puts [format "  latest %.3f ns at %s" $latest $latest_pin]
    puts [format "  earliest %.3f ns at %s" $earliest $earliest_pin]
    if {!$passed} {
        incr misses
    }
}
# Check the slew at every sink's clock pin, held to its limit at the typical corner
set worst_slew 0.0
set worst_slew_pin ""
foreach name $sinks {
    set pin [get_pins $name]
    foreach edge {rise fall} {
        set slew [get_property $pin slew_max_$edge]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_slew_pin $name
        }
    }
}
set passed [expr {$corner ne "typical" || $worst_slew <= $clock_slew_limit}]
puts [format "%s: clock pin slew %s %s: %.1f ps at %s%s" [expr {$passed ? "pass" : "MISS"}] $mode $corner \
    [expr {1000 * $worst_slew}] $worst_slew_pin [expr {$corner eq "typical" ? [format " (limit %.0f)" [expr {1000 * $clock_slew_limit}]] : ""}]]
if {!$passed} {
    incr misses
}

if {$misses} {
    puts "clock check $mode $corner: $misses misses"
    exit 1
}
puts "clock check $mode $corner: met"

# Cells and area by unit

# Take the synthesis cell report and the top
lassign $argv report top

# Read each module's own cells and its submodules from the synthesis cell report
set channel [open $report]
set module ""
foreach line [split [read $channel] "\n"] {
    if {[regexp {^=== (.+) ===$} $line -> name]} {
        set module [expr {$name eq "design hierarchy" ? "" : $name}]
        set in_submodules 0
        dict set own $module {}
        dict set children $module {}
    } elseif {$module eq ""} {
        continue
    } elseif {[regexp {^\s+\d+\s+-\s+submodules$} $line]} {
        set in_submodules 1
    } elseif {$in_submodules && [regexp {^\s+(\d+)\s+-\s+(\S+)$} $line -> count name]} {
        dict lappend children $module $name $count
    } elseif {[regexp {^\s+(\d+)\s+([0-9.]+)\s+((?:sg13g2|RM)_\S+)$} $line -> count area cell]} {
        dict lappend own $module $cell $count $area
    }
}
close $channel

# Add up a module with everything below it
proc totals {module {below 1}} {
    global own children
    set sum [dict create cells 0 buffers 0 ties 0 registers 0 macros 0 area 0.0 macro_area 0.0]
    foreach {cell count area} [dict get $own $module] {
        if {[string match RM_* $cell]} {
            dict incr sum macros $count
            dict set sum macro_area [expr {[dict get $sum macro_area] + $area}]
            continue
        }
        dict incr sum cells $count
        dict set sum area [expr {[dict get $sum area] + $area}]
        if {[string match sg13g2_buf_* $cell]} { dict incr sum buffers $count }
        if {[string match sg13g2_tie* $cell]} { dict incr sum ties $count }
        if {[regexp {^sg13g2_s?df} $cell]} { dict incr sum registers $count }
    }
    foreach {child count} [expr {$below ? [dict get $children $module] : {}}] {
        dict for {key value} [totals $child] {
            dict set sum $key [expr {[dict get $sum $key] + $count * $value}]
        }
    }
    return $sum
}

# Print a row for each unit and each unit inside it, then the top's own cells and the whole
proc row {name count sum} {
    set logic [expr {[dict get $sum cells] - [dict get $sum buffers] - [dict get $sum ties]}]
    puts [format "%-26s %5d %8d %8d %6d %8d %10d %7d %12.0f %12.0f" $name $count \
        [dict get $sum cells] [dict get $sum buffers] [dict get $sum ties] $logic \
        [dict get $sum registers] [dict get $sum macros] [dict get $sum area] [dict get $sum macro_area]]
}

proc units {module indent} {
    global children
    set units {}
    foreach {child count} [dict get $children $module] {
        set sum [dict map {key value} [totals $child] { expr {$count * $value} }]
        set unit [regsub {(__[0-9a-f]+|\$.*)$} $child ""]
        if {[dict exists $units $unit]} {
            set sum [dict map {key value} $sum { expr {$value + [dict get $units $unit sum $key]} }]
            incr count [dict get $units $unit count]
        }
        dict set units $unit [dict create count $count sum $sum module $child]
    }
    dict for {unit entry} $units {
        row $indent$unit [dict get $entry count] [dict get $entry sum]
        if {$indent eq "" && [llength [dict get $children [dict get $entry module]]]} {
            units [dict get $entry module] "  "
            row "  $unit (own)" [dict get $entry count] [dict map {key value} [totals [dict get $entry module] 0] { expr {[dict get $entry count] * $value} }]
        }
    }
}

puts [format "%-26s %5s %8s %8s %6s %8s %10s %7s %12s %12s" unit count cells buffers ties logic registers macros "cells um2" "macros um2"]
units $top ""
row "$top (own)" 1 [totals $top 0]
row total 1 [totals $top]

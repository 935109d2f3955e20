# Chip-level route over the abstract

source [file join [file dirname [info script]] settings.tcl]
set views $::env(VIEW_DIR)

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

# Read the kit and the hand-off abstract
read_lef $tech_lef
read_lef $cell_lef
read_lef $views/$::env(VIEW_NAME).lef
set db [ord::get_db]
set tech [$db getTech]
set units [$tech getDbUnitsPerMicron]
set layer [$tech findLayer $reserved_layer]
set master [$db findMaster $design]

# Place the block in a small top, on the top's own track grid
set chip [odb::dbChip_create $db]
set block [odb::dbBlock_create $chip ${design}_top]
set margin_x [expr {42 * [[$tech findLayer Metal2] getPitch]}]
set margin_y [expr {24 * [$layer getPitch]}]
set width [expr {[$master getWidth] + 2 * $margin_x}]
set height [expr {[$master getHeight] + 2 * $margin_y}]
$block setDieArea [odb::Rect 0 0 $width $height]
set inst [odb::dbInst_create $block $master u_block]
$inst setOrigin $margin_x $margin_y
$inst setPlacementStatus FIRM
make_tracks

# Take the reserved tracks from the gaps between the abstract's Metal5 obstructions. Without a gap the
# first track of the block's own grid is taken, so that a closed abstract fails at routing.
set spans {}
foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq $reserved_layer} {
        lappend spans [list [$box yMin] [$box yMax]]
    }
}
set spans [lsort -integer -index 0 $spans]
set tracks {}
foreach lower [lrange $spans 0 end-1] upper [lrange $spans 1 end] {
    if {[lindex $upper 0] > [lindex $lower 1]} {
        lappend tracks [expr {([lindex $lower 1] + [lindex $upper 0]) / 2}]
    }
}
if {![llength $tracks]} {
    set tracks [list [$layer getPitch]]
}
set count [llength $tracks]
set track [expr {$margin_y + [lindex $tracks [expr {$count / 2}]]}]

# Run one chip net along the middle reserved track, from a pin on the west edge to one on the east edge
set half [expr {[$layer getWidth] / 2}]
set reach [expr {5 * [$layer getWidth]}]
set net [odb::dbNet_create $block chip_housekeeping]
foreach {name x1 x2} [list west 0 $reach east [expr {$width - $reach}] $width] {
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType INPUT
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer $x1 [expr {$track - $half}] $x2 [expr {$track + $half}]
    $pin setPlacementStatus FIRM
}
puts [format "route: one net at y = %.3f um, reserved track %d of %d over the block" \
    [expr {double($track) / $units}] [expr {$count / 2}] $count]

# Route it on the two top signal layers of the block
set_routing_layers -signal Metal4-$reserved_layer
global_route
set report [file join $views route_abstract_drc.rpt]
detailed_route -output_drc $report -verbose 0

# Require one straight least-width wire on the track, across the whole block, and no violation
set straight 0
set others 0
set wire [$net getWire]
if {$wire eq "NULL"} {
    fail "the net was not routed"
}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
$shapes begin $wire
while {[$shapes next $shape]} {
    set on_track [expr {![$shape isVia] && [$shape getTechLayer] eq $layer && \
        [$shape yMin] == $track - $half && [$shape yMax] == $track + $half}]
    if {$on_track && [$shape xMin] <= $margin_x && [$shape xMax] >= $width - $margin_x} {
        incr straight
    } else {
        incr others
        puts [format "route: shape off the track on %s at (%.3f %.3f) to (%.3f %.3f)" \
            [[$shape getTechLayer] getName] [expr {double([$shape xMin]) / $units}] \
            [expr {double([$shape yMin]) / $units}] [expr {double([$shape xMax]) / $units}] \
            [expr {double([$shape yMax]) / $units}]]
    }
}
set violations [expr {[file size $report] > 0}]
puts "route: $straight wires across the block on the track, $others other shapes, violations reported: $violations"
if {$straight != 1 || $others || $violations} {
    fail "the abstract does not let a least-width $reserved_layer wire run along the reserved track"
}
puts "route: the reserved track is open across the abstract"

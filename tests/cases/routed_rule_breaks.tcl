# Routed block with a low clock wire, crowded padding and shapes at reserved tracks

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$tech getDbUnitsPerMicron]
set metal2 [$tech findLayer Metal2]
set metal5 [$tech findLayer Metal5]

# Find the clock trunk: the net behind the buffer at the clock pin
set entry [[lindex [[[$block findBTerm core_clk] getNet] getITerms] 0] getInst]
foreach iterm [$entry getITerms] {
    if {[$iterm isOutputSignal]} {
        set trunk [$iterm getNet]
    }
}
set trunk_box [[$trunk getWire] getBBox]
set x [expr {([$trunk_box xMin] + [$trunk_box xMax]) / 2}]
set y [expr {([$trunk_box yMin] + [$trunk_box yMax]) / 2}]

# Run 40 um of the trunk on Metal2, away from its pins
set trunk_wire [odb::dbSWire_create $trunk ROUTED]
odb::dbSBox_create $trunk_wire $metal2 [expr {$x - 100}] [expr {$y - 20 * $micron}] [expr {$x + 100}] \
    [expr {$y + 20 * $micron}] STRIPE

# Put a Metal5 piece of the trunk at the kit's spacing above a reserved track, short of double spacing
set period [expr {3 * [$metal5 getPitch]}]
set first [lindex [[$block findTrackGrid $metal5] getGridY] 0]
set track [expr {$first + (($y - $first) / $period) * $period}]
set width [$metal5 getWidth]
set low [expr {$track + $width / 2 + [$metal5 getSpacing] + 20}]
odb::dbSBox_create $trunk_wire $metal5 [expr {$x - 5 * $micron}] $low [expr {$x + 5 * $micron}] [expr {$low + $width}] STRIPE

# Draw a signal wire straight on the next reserved track
set signal [[$block findBTerm pixel_valid] getNet]
set signal_wire [odb::dbSWire_create $signal ROUTED]
set next [expr {$track + $period}]
odb::dbSBox_create $signal_wire $metal5 [expr {$x - 5 * $micron}] [expr {$next - $width / 2}] \
    [expr {$x + 5 * $micron}] [expr {$next + $width / 2}] STRIPE

# Move the right neighbour of a scan flop against it, inside its padding
set flop ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
        set flop $inst
        break
    }
}
set flop_box [$flop getBBox]
set neighbour ""
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$inst ne $flop && [$box yMin] == [$flop_box yMin] && [$box xMin] >= [$flop_box xMax] && \
            [[$inst getMaster] getType] ne "CORE_SPACER" && \
            ($neighbour eq "" || [$box xMin] < [[$neighbour getBBox] xMin])} {
        set neighbour $inst
    }
}
$neighbour setPlacementStatus PLACED
$neighbour setLocation [$flop_box xMax] [$flop_box yMin]

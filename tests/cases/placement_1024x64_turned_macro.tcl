# Four-macro placement with a turned macro, a moved macro, a moved pin, a crowded strip and a cut chain

set block [ord::get_db_block]

proc macro {bank lane} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first "g_bank\[$bank\].g_lane\[$lane\]" [string map {\\ ""} [$inst getName]]] >= 0 && \
                [[$inst getMaster] isBlock]} {
            return $inst
        }
    }
    error "no macro of bank $bank lane $lane"
}

# Turn bank 1 lane 0 so that its pins face the core's south edge
set inst [macro 1 0]
set box [$inst getBBox]
set x [$box xMin]
set y [$box yMin]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setLocation $x $y
$inst setPlacementStatus FIRM

# Move bank 1 lane 1 20 um east, which widens the south row's gap and narrows the east strip beside it
set inst [macro 1 1]
set box [$inst getBBox]
$inst setPlacementStatus PLACED
$inst setLocation [expr {[$box xMin] + [dbu 20]}] [$box yMin]
$inst setPlacementStatus FIRM

# Move sample_data[0] to the north edge over the column gap
set gap_x [expr {([[[macro 0 0] getBBox] xMax] + [[[macro 0 1] getBBox] xMin]) / 2}]
place_pin -pin_name {sample_data[0]} -layer Metal4 -location [list [microns $gap_x] [microns [[$block getDieArea] yMax]]] \
    -force_to_die_boundary

# Crowd lane 0 into the west strip, once cells are placed
set channel_y [[[macro 1 0] getBBox] yMax]
set step 0
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [string match {u_back.g_lane\[0\].*} [string map {\\ ""} [$inst getName]]]} {
        $inst setLocation [dbu [expr {20 + $step % 150}]] [expr {$channel_y + [dbu [expr {20 + $step / 150 % 400}]]}]
        incr step
    }
}

# Cut chain 3 after its scan input
foreach iterm [[[$block findBTerm {scan_in[3]}] getNet] getITerms] {
    $iterm disconnect
}

# Placement with a turned macro, a moved macro, a crowded strip and a cut chain

set block [ord::get_db_block]

# Turn bank 1 pair 0 so that its pins face the back-to-back gap
foreach inst [$block getInsts] {
    if {[string first {g_bank[1].g_pair[0]} [string map {\\ ""} [$inst getName]]] >= 0} {
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
    }
}

# Move bank 1 pair 1 20 um east, which widens the middle rows' gap past its band and narrows the east strip
foreach inst [$block getInsts] {
    if {[string first {g_bank[1].g_pair[1]} [string map {\\ ""} [$inst getName]]] >= 0} {
        set box [$inst getBBox]
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {[$box xMin] + [dbu 20]}] [$box yMin]
        $inst setPlacementStatus FIRM
    }
}

# Crowd lane 0 into the west strip beside the middle rows
set row_3 [[[$block findInst {u_back.u_buffer.g_bank\[0\].g_pair\[2\].u_sram.u_macro}] getBBox] yMin]
set step 0
foreach inst [$block getInsts] {
    if {[string match {u_back.g_lane\[0\].*} [string map {\\ ""} [$inst getName]]]} {
        $inst setLocation [dbu [expr {20 + $step % 150}]] [expr {$row_3 + [dbu [expr {20 + $step / 150 % 300}]]}]
        incr step
    }
}

# Cut chain 3 after its scan input
foreach iterm [[[$block findBTerm {scan_in[3]}] getNet] getITerms] {
    $iterm disconnect
}

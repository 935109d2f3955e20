# Placement with a turned macro and a cut chain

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

# Cut chain 3 after its scan input
foreach iterm [[[$block findBTerm {scan_in[3]}] getNet] getITerms] {
    $iterm disconnect
}

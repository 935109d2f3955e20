# Spares with the north-east clusters lost and one flop left off its chain

set block [ord::get_db_block]
set core [$block getCoreArea]
set corner_reach [dbu 300.0]

# Join a spare flop's chain neighbours around it
proc bypass {flop} {
    set scan_net [[$flop findITerm SCD] getNet]
    set output [[$flop findITerm Q] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $flop} {
            continue
        }
        set load [$iterm getInst]
        set kept [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $scan_net
        $load setDoNotTouch $kept
    }
    foreach bterm [$output getBTerms] {
        $bterm disconnect
        $bterm connect $scan_net
    }
}

# Collect the clusters
set clusters {}
foreach inst [$block getInsts] {
    if {[regexp "^${spare_prefix}(\\d+)_(\\w+)\$" [$inst getName] -> number role]} {
        dict set clusters $number $role $inst
    }
}

# Remove every cluster with a cell within 300 um of the core's north-east corner
set lost {}
dict for {number roles} $clusters {
    foreach inst [dict values $roles] {
        lassign [centre [$inst getBBox]] x y
        if {[$core xMax] - $x + [$core yMax] - $y <= $corner_reach} {
            lappend lost $number
            break
        }
    }
}
foreach number $lost {
    set low_net [$block findNet [format "%s%s_tied" $spare_prefix $number]]
    $low_net setDoNotTouch 0
    dict for {role inst} [dict get $clusters $number] {
        $inst setDoNotTouch 0
        if {[string match flop* $role]} {
            bypass $inst
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $low_net
}
puts "clusters removed near the north-east corner: $lost"

# Take flop0 of the first remaining cluster off its chain, with its scan input tied low
foreach number [lsort [dict keys $clusters]] {
    if {$number ni $lost} {
        break
    }
}
set flop [dict get $clusters $number flop0]
set kept [$flop isDoNotTouch]
$flop setDoNotTouch 0
bypass $flop
[$flop findITerm SCD] disconnect
set low_net [$block findNet [format "%s%s_tied" $spare_prefix $number]]
set low_kept [$low_net isDoNotTouch]
$low_net setDoNotTouch 0
[$flop findITerm SCD] connect $low_net
$low_net setDoNotTouch $low_kept
$flop setDoNotTouch $kept
puts "[$flop getName] taken off its chain, scan input tied low"

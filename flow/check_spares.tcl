# Spare cell check

source [file join [file dirname [info script]] load.tcl]

# Targets
set expected_clusters {45 70}
set expected_share {1.6 2.5}
set revision_tie_sites 4
set synchronizers {core_clk u_core_reset ring_clk u_ring_reset}
set tree_stage 8

# Open the stage, and edit it for a failing case
set stage [expr {[info exists ::env(PNR_CHECK_STAGE)] ? $::env(PNR_CHECK_STAGE) : "12_eco"}]
if {![regexp {^(\d+)_} $stage -> stage_number]} {
    fail "no stage number in $stage"
}
if {![file readable [stage_file $stage odb]]} {
    fail "cannot read [stage_file $stage odb]"
}
read_db [stage_file $stage odb]
foreach lib $slow_libs {
    read_liberty $lib
}
if {[info exists ::env(PNR_CHECK_EDIT)]} {
    puts "editing the design with $::env(PNR_CHECK_EDIT) before the check"
    source $::env(PNR_CHECK_EDIT)
}
set block [ord::get_db_block]
set tree_built [expr {$stage_number >= $tree_stage}]
set misses 0
puts "checking $stage, [expr {$tree_built ? "with" : "before"}] the clock tree"

proc result {passed message} {
    global misses
    puts "[expr {$passed ? "pass" : "MISS"}]: $message"
    if {!$passed} {
        incr misses
    }
}

proc plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

proc point {x y} {
    return [format "(%.1f %.1f)" [microns $x] [microns $y]]
}

# Collect the clusters by number, and each spare cell by role
set clusters {}
set spare_cells {}
set pattern "^${spare_prefix}(\\d+)_(\\w+)\$"
foreach inst [$block getInsts] {
    if {[regexp $pattern [plain_name $inst] -> number role]} {
        dict set clusters $number $role $inst
        dict set spare_cells $inst $number
    }
}
if {![dict size $clusters]} {
    fail "no spare clusters named $spare_prefix<NN>_<role> in $stage"
}
set clusters [dict create {*}[concat {*}[lmap number [lsort -dictionary [dict keys $clusters]] {
    list $number [dict get $clusters $number]}]]]
foreach inst [dict keys $spare_cells] {
    if {![$inst isPlaced]} {
        fail "spare cell [plain_name $inst] is not placed"
    }
}
puts "[dict size $clusters] clusters, [dict size $spare_cells] spare cells"

# Find the macro rows, the column gap of each row and the channels. A channel is a gap between two macro
# rows wider than twice the back-to-back gap. The middle rows may stand farther apart than the outer ones.
set macro_boxes {}
set rows {}
set row_macros {}
foreach entry [swath_macros] {
    set box [[lindex $entry 0] getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend rows [list [$box yMin] [$box yMax]]
    dict lappend row_macros [$box yMin] [list [$box xMin] [$box xMax]]
}
set rows [lsort -unique -integer -index 0 $rows]
set row_spans {}
foreach row $rows {
    set columns [lsort -integer -index 0 [dict get $row_macros [lindex $row 0]]]
    if {[llength $columns] != 2} {
        fail "expected two macros in the row at [microns [lindex $row 0]] um, found [llength $columns]"
    }
    lappend row_spans [list {*}$row [lindex $columns 0 0] [lindex $columns 0 1] [lindex $columns 1 0] [lindex $columns 1 1]]
}
set macro_x1 [tcl::mathfunc::min {*}[lmap span $row_spans {lindex $span 2}]]
set macro_x2 [tcl::mathfunc::max {*}[lmap span $row_spans {lindex $span 5}]]
set channels {}
for {set i [expr {[llength $rows] - 1}]} {$i > 0} {incr i -1} {
    set low [lindex $rows [expr {$i - 1}] 1]
    set high [lindex $rows $i 0]
    if {$high - $low > 2 * [dbu $back_to_back_gap]} {
        lappend channels [list $low $high]
    }
}
if {![llength $channels]} {
    fail "no channel found between the macro rows"
}

# Name the region of a point: beside a macro row by that row's own macros, elsewhere by the outermost ones
proc region {x y} {
    global macro_x1 macro_x2 channels row_spans
    foreach span $row_spans {
        lassign $span y1 y2 west_x1 west_x2 east_x1 east_x2
        if {$y >= $y1 && $y <= $y2} {
            if {$x < $west_x1} {
                return west
            }
            if {$x > $east_x2} {
                return east
            }
            if {$x > $west_x2 && $x < $east_x1} {
                return gap
            }
            return macro
        }
    }
    if {$x < $macro_x1} {
        return west
    }
    if {$x > $macro_x2} {
        return east
    }
    set index 1
    foreach channel $channels {
        if {$y > [lindex $channel 0] && $y < [lindex $channel 1]} {
            return channel_$index
        }
        incr index
    }
    return macro
}

# Check the mix of every cluster, with the extra delay cells in the channels
set mix_faults 0
set channel_clusters 0
set cluster_points {}
set cluster_boxes {}
dict for {number roles} $clusters {
    set points {}
    set xs {}
    set ys {}
    foreach inst [dict values $roles] {
        lassign [centre [$inst getBBox]] x y
        lappend points $x $y
        lappend xs $x
        lappend ys $y
    }
    lassign [lsort -integer $xs] x1
    lassign [lsort -integer -decreasing $xs] x2
    lassign [lsort -integer $ys] y1
    lassign [lsort -integer -decreasing $ys] y2
    dict set cluster_points $number $points
    dict set cluster_boxes $number [list $x1 $y1 $x2 $y2]
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    set where [region $x $y]
    set wanted $spare_mix
    if {[string match channel_* $where]} {
        lappend wanted {*}$spare_macro_side_mix
        incr channel_clusters
    }
    set missing {}
    foreach {role cell} $wanted {
        if {![dict exists $roles $role]} {
            lappend missing $role
        } elseif {[[[dict get $roles $role] getMaster] getName] ne $cell} {
            lappend missing "$role (a [[[dict get $roles $role] getMaster] getName], not a $cell)"
        }
    }
    set extra {}
    foreach role [dict keys $roles] {
        if {![dict exists $wanted $role]} {
            lappend extra $role
        }
    }
    if {[llength $missing]} {
        incr mix_faults
    }
    puts [format "cluster %s at %s in %s: %d cells, missing %s%s" $number [point $x $y] $where [dict size $roles] \
        [expr {[llength $missing] ? [join $missing ", "] : "none"}] [expr {[llength $extra] ? ", extra {$extra}" : ""}]]
}
result [expr {!$mix_faults}] "[dict size $clusters] clusters, $channel_clusters in the channels,\
    $mix_faults lacking part of their mix"

# Collect the logic cells: every standard cell but spares, fillers, taps, antenna diodes and physical-only cells
set logic {}
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$master getName] eq $antenna_cell || \
            [$inst isPhysicalOnly] || [dict exists $spare_cells $inst]} {
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    lappend logic $inst
}
if {![llength $logic]} {
    fail "no placed logic cells in $stage"
}

proc crosses_macro {x1 y1 x2 y2} {
    foreach box $::macro_boxes {
        lassign $box bx1 by1 bx2 by2
        if {min($x1, $x2) < $bx2 && max($x1, $x2) > $bx1 && min($y1, $y2) < $by2 && max($y1, $y2) > $by1} {
            return 1
        }
    }
    return 0
}

# Measure the wire from a point to the nearest cell of the nearest cluster that an L-shaped path reaches
# past the macros, taking the clusters in order of their bounding boxes' distance
proc nearest_cluster {x y} {
    global cluster_points cluster_boxes
    set bounds {}
    dict for {number box} $cluster_boxes {
        lassign $box x1 y1 x2 y2
        lappend bounds [list [expr {max(0, $x1 - $x, $x - $x2) + max(0, $y1 - $y, $y - $y2)}] $number]
    }
    set best ""
    set best_number ""
    foreach entry [lsort -integer -index 0 $bounds] {
        lassign $entry bound number
        if {$best ne "" && $bound >= $best} {
            break
        }
        set near ""
        foreach {cx cy} [dict get $cluster_points $number] {
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$near eq "" || $distance < $near} {
                set near $distance
                set near_x $cx
                set near_y $cy
            }
        }
        if {$best ne "" && $near >= $best} {
            continue
        }
        if {(![crosses_macro $x $y $near_x $y] && ![crosses_macro $near_x $y $near_x $near_y]) || \
                (![crosses_macro $x $y $x $near_y] && ![crosses_macro $x $near_y $near_x $near_y])} {
            set best $near
            set best_number $number
        }
    }
    return [list $best $best_number]
}

# Measure the reach from every logic cell
set largest -1
set stranded {}
set beyond {}
foreach inst $logic {
    lassign [centre [$inst getBBox]] x y
    lassign [nearest_cluster $x $y] distance number
    if {$distance eq ""} {
        lappend stranded $inst
        continue
    }
    if {$distance > [dbu $spare_reach]} {
        lappend beyond [list $distance $inst $number]
    }
    if {$distance > $largest} {
        set largest $distance
        set farthest $inst
        set farthest_cluster $number
    }
}
foreach entry [lrange [lsort -integer -decreasing -index 0 $beyond] 0 9] {
    lassign $entry distance inst number
    lassign [centre [$inst getBBox]] x y
    puts [format "  out of reach: %s at %s in %s, %.1f um from cluster %s" [plain_name $inst] [point $x $y] \
        [region $x $y] [microns $distance] $number]
}
foreach inst [lrange $stranded 0 9] {
    lassign [centre [$inst getBBox]] x y
    puts "  no cluster past the macros: [plain_name $inst] at [point $x $y]"
}
if {$largest < 0} {
    fail "no logic cell reaches a cluster"
}
lassign [centre [$farthest getBBox]] x y
puts [format "farthest logic cell %s at %s in %s, %.1f um from cluster %s" [plain_name $farthest] [point $x $y] \
    [region $x $y] [microns $largest] $farthest_cluster]
result [expr {![llength $beyond] && ![llength $stranded] && !$unplaced}] [format \
    "largest wire distance %.1f um to the nearest cluster (limit %.1f) over %d logic cells, %d beyond,\
    %d with no path past the macros, %d unplaced" [microns $largest] $spare_reach [llength $logic] \
    [llength $beyond] [llength $stranded] $unplaced]

# Follow nets through buffers and inverters, down to the scan inputs and ports that they reach, and up
# to the pin or port that drives them
set repeaters {}
proc repeater {inst} {
    global repeaters
    set name [[$inst getMaster] getName]
    if {![dict exists $repeaters $name]} {
        set cell [lindex [get_lib_cells */$name] 0]
        dict set repeaters $name [expr {$cell ne "" && ([get_property $cell is_buffer] || \
            [get_property $cell is_inverter])}]
    }
    return [dict get $repeaters $name]
}
proc scan_loads {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq $::scan_data_pin} {
            lappend found [list flop $inst]
        } elseif {[repeater $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[scan_loads [$output getNet]]
                }
            }
        }
    }
    return $found
}
proc scan_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return "port [$bterm getName]"
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[repeater $inst]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    return [scan_driver [$input getNet]]
                }
            }
        }
        return "[plain_name $inst]/[[$iterm getMTerm] getName]"
    }
    return "nothing"
}

# Find the cells and ports at the roots of a net, through every combinational cell: the ports and the
# cells without a path from input to output, such as flops
set net_origins {}
proc origins {net} {
    global net_origins
    if {[dict exists $net_origins $net]} {
        return [dict get $net_origins $net]
    }
    dict set net_origins $net {}
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend found [$bterm getName]
        }
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        set inst [$driver getInst]
        set pins [input_pins [$inst getMaster]]
        if {![llength $pins]} {
            lappend found [plain_name $inst]
        }
        foreach pin $pins {
            set input [[$inst findITerm $pin] getNet]
            if {$input ne "NULL"} {
                lappend found {*}[origins $input]
            }
        }
    }
    set found [lsort -unique $found]
    dict set net_origins $net $found
    return $found
}

# Take each domain's synchronized reset from its ordinary flops
set flops [flop_cells]
set reset_counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $flops [$master getName]] || [dict exists $spare_cells $inst]} {
        continue
    }
    set clock [[$inst findITerm [dict get $flops [$master getName]]] getNet]
    set reset [$inst findITerm RESET_B]
    if {$clock eq "NULL" || $reset eq "NULL" || [$reset getNet] eq "NULL"} {
        continue
    }
    set domain [sources $clock]
    if {[llength $domain] == 1 && [dict exists $synchronizers $domain]} {
        dict incr reset_counts [list $domain [origins [$reset getNet]]]
    }
}
set domain_resets {}
dict for {domain synchronizer} $synchronizers {
    set best 0
    dict for {key count} $reset_counts {
        lassign $key clock roots
        if {$clock eq $domain && $count > $best && [lsearch -glob $roots "$synchronizer.*"] >= 0} {
            dict set domain_resets $domain $roots
            set best $count
        }
    }
    if {!$best} {
        fail "no $domain flops with a reset from $synchronizer"
    }
    puts "$domain reset from {[dict get $domain_resets $domain]} on $best flops"
}

# Walk every chain from scan_in to scan_out through the scan data pins
set chain_of {}
set chain_faults {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set last "scan_in\[$chain\]"
    set members {}
    set clocks {}
    set spares 0
    set fault ""
    while {$fault eq ""} {
        if {$net eq "NULL"} {
            set fault "breaks after $last"
            break
        }
        set ports {}
        set next {}
        foreach load [scan_loads $net] {
            lassign $load kind target
            if {$kind eq "flop"} {
                lappend next $target
            } elseif {[string match scan_out* $target]} {
                lappend ports $target
            }
        }
        if {"scan_out\[$chain\]" in $ports} {
            break
        }
        if {[llength $ports]} {
            set fault "ends on $ports"
        } elseif {![llength $next]} {
            set fault "breaks after $last"
        } elseif {[llength $next] > 1} {
            set fault "branches after $last"
        } elseif {[dict exists $chain_of $next]} {
            set fault "loops at [plain_name $next]"
        } else {
            dict set chain_of $next $chain
            lappend members $next
            set master [$next getMaster]
            lappend clocks {*}[sources [[$next findITerm [dict get $flops [$master getName]]] getNet]]
            incr spares [dict exists $spare_cells $next]
            set last [plain_name $next]
            set net [[$next findITerm Q] getNet]
        }
    }
    set clocks [lsort -unique $clocks]
    if {$fault eq "" && [llength $clocks] != 1} {
        set fault "clocked by {$clocks}"
    }
    dict set chain_faults $chain $fault
    dict set chain_clocks $chain $clocks
    dict set chain_ends $chain [expr {[llength $members] ? [lindex $members end] : ""}]
    puts "chain $chain: [llength $members] flops, $spares of them spare, on {$clocks}[expr {$fault eq "" ? "" : \
        ", $fault"}]"
}
if {!$chain} {
    fail "no scan_in ports"
}

# List the clock gates on the path from a clock net up to its port, through each driver's clock arc
set gate_cells [clock_gate_cells]
proc gates_above {net} {
    global gate_cells
    set gates {}
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return $gates
        }
        if {[[$driver getMaster] getName] in $gate_cells} {
            lappend gates [plain_name $driver]
        }
        set input ""
        foreach pin [input_pins [$driver getMaster]] {
            set iterm [$driver findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
                break
            }
        }
        if {$input eq ""} {
            return $gates
        }
        set net $input
    }
    fail "no clock port within 64 cells above [$net getName]"
}

# Tell whether a net has a driver, and count its loads
proc driven {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return 1
        }
    }
    return 0
}
proc loads {net} {
    if {$net eq "NULL"} {
        return 0
    }
    set count 0
    foreach bterm [$net getBTerms] {
        incr count [expr {[$bterm getIoType] ne "INPUT"}]
    }
    foreach iterm [$net getITerms] {
        incr count [expr {![$iterm isOutputSignal]}]
    }
    return $count
}

# Allow spares in use only in a metal-only variant, which keeps a copy of its base layout (12_base) beside
# it. A spare in use has every input on a driven net and every output on a net with loads, and a spare
# flop in use has D on a driven net. Spares in use need not stay dont_touch.
set variant [file readable [stage_file 12_base odb]]
if {$variant} {
    puts "[stage_file $stage odb] is a metal-only variant of [stage_file 12_base odb]: spares may be in use"
}

# Check the connections of every spare gate, delay cell, tie and diode
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    fail "no scan_en net"
}
set clock_tree [expr {$tree_built ? [clock_nets] : {}}]
set faults {}
set spare_flops 0
set ring_flops 0
set tied 0
set in_use {}
foreach {role cell} $spare_mix {
    if {$cell eq "sg13g2_tielo"} {
        set tie_role $role
    }
}
dict for {number roles} $clusters {
    set low_name [format "%s%s_tied" $spare_prefix $number]
    set low_net [$block findNet $low_name]
    if {$low_net eq "NULL"} {
        lappend faults "cluster $number has no net $low_name"
    } else {
        set drivers {}
        foreach iterm [$low_net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
            }
        }
        if {$drivers ne [list "$spare_prefix${number}_$tie_role/L_LO"]} {
            lappend faults "$low_name is driven by {$drivers}, not by its tielo"
        }
        foreach iterm [$low_net getITerms] {
            set load [$iterm getInst]
            if {!$variant && ![$iterm isOutputSignal] && (![dict exists $spare_cells $load] || \
                    [dict get $spare_cells $load] ne $number)} {
                lappend faults "$low_name reaches [plain_name $load] outside its cluster"
            }
        }
        if {!$variant && [llength [$low_net getBTerms]]} {
            lappend faults "$low_name reaches a port"
        }
    }
    dict for {role inst} $roles {
        set name [plain_name $inst]
        set cell [[$inst getMaster] getName]
        if {[dict exists $flops $cell]} {
            incr spare_flops
            continue
        }
        set spare_faults {}
        set used 1
        set inputs 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set pin "$name/[[$iterm getMTerm] getName]"
            if {$role eq "low"} {
                if {$net ne $low_net} {
                    lappend faults "$pin is not on $low_name"
                }
                set used 0
            } elseif {$cell eq $antenna_cell} {
                if {$net ne "NULL"} {
                    lappend spare_faults "$pin is on [$net getName], not unconnected"
                }
                set used [expr {$used && $net ne "NULL"}]
            } elseif {[$iterm isOutputSignal]} {
                if {$net ne "NULL"} {
                    lappend spare_faults "$pin is on [$net getName], not unconnected"
                }
                set used [expr {$used && [loads $net]}]
            } else {
                if {$net eq "NULL" || $net ne $low_net} {
                    lappend spare_faults "$pin is on [expr {$net eq "NULL" ? "nothing" : [$net getName]}],\
                        not $low_name"
                }
                set used [expr {$used && [driven $net]}]
                incr inputs
            }
        }
        if {$variant && $used && [llength $spare_faults]} {
            lappend in_use $name
            continue
        }
        if {[llength $spare_faults]} {
            lappend faults {*}$spare_faults
        } else {
            incr tied $inputs
        }
        if {![$inst isDoNotTouch]} {
            lappend faults "$name is not dont_touch"
        }
    }
}

# Check that each spare flop has D tied and the scan enable, reset, clock and chain of its domain
set off_chain 0
set gated_flops 0
dict for {number roles} $clusters {
    dict for {role inst} $roles {
        set master [$inst getMaster]
        if {![dict exists $flops [$master getName]]} {
            continue
        }
        set name [plain_name $inst]
        set low_net [$block findNet [format "%s%s_tied" $spare_prefix $number]]
        set pins {}
        foreach pin [list D $scan_enable_pin RESET_B [dict get $flops [$master getName]] $scan_data_pin Q] {
            set iterm [$inst findITerm $pin]
            dict set pins $pin [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        }
        set open {}
        dict for {pin net} $pins {
            if {$net eq "NULL"} {
                lappend open $pin
            }
        }
        if {[llength $open]} {
            lappend faults "$name has [join $open ", "] open"
            incr off_chain [expr {$scan_data_pin in $open || "Q" in $open}]
            continue
        }
        if {$variant && [dict get $pins D] ne $low_net && [driven [dict get $pins D]]} {
            lappend in_use $name
        } elseif {[dict get $pins D] ne $low_net} {
            lappend faults "$name/D is on [[dict get $pins D] getName], not its cluster's tielo"
        } elseif {$tree_built && ![$inst isDoNotTouch]} {
            lappend faults "$name is not dont_touch"
        }
        set enable [sources [dict get $pins $scan_enable_pin]]
        if {$enable ne "scan_en"} {
            lappend faults "$name/$scan_enable_pin comes from {$enable}, not scan_en"
        }

        # Check the clock: the port's net before the tree, an ungated leaf of the port's tree after it
        set clock_net [dict get $pins [dict get $flops [$master getName]]]
        set gates [gates_above $clock_net]
        if {[llength $gates]} {
            lappend faults "$name is clocked from [$clock_net getName] behind clock gate [join $gates ", "],\
                not from an ungated leaf"
            incr gated_flops
        }
        set domain [sources $clock_net]
        if {![dict exists $synchronizers $domain]} {
            lappend faults "$name is clocked by {$domain}"
            continue
        }
        incr ring_flops [expr {$domain eq "ring_clk"}]
        if {$role eq "flop0" && $domain ne "core_clk"} {
            lappend faults "$name is on $domain, not core_clk"
        }
        set port_net [[$block findBTerm $domain] getNet]
        if {!$tree_built && $clock_net ne $port_net} {
            lappend faults "$name is clocked from [$clock_net getName], not from the $domain port's net"
        } elseif {$tree_built && (![dict exists $clock_tree $clock_net] || ![dict get $clock_tree $clock_net] || \
                $clock_net eq $port_net || [clock_source $clock_net] ne $port_net)} {
            lappend faults "$name is clocked from [$clock_net getName], not from a leaf of the $domain tree"
        }

        # Check the reset: the same roots as the domain's ordinary flops
        set roots [origins [dict get $pins RESET_B]]
        if {$roots ne [dict get $domain_resets $domain]} {
            lappend faults "$name/RESET_B comes from {$roots}, not from the $domain synchronized reset"
        }

        # Check the chain: a whole chain from scan_in to scan_out, of its own clock
        if {![dict exists $chain_of $inst]} {
            set before [scan_driver [dict get $pins $scan_data_pin]]
            set after {}
            foreach load [scan_loads [dict get $pins Q]] {
                lassign $load kind target
                lappend after [expr {$kind eq "flop" ? [plain_name $target] : $target}]
            }
            if {![llength $after]} {
                set after "no scan input"
            }
            lappend faults "$name is on no chain from scan_in: $scan_data_pin from $before, Q to $after"
            incr off_chain
            continue
        }
        set chain [dict get $chain_of $inst]
        if {[dict get $chain_faults $chain] ne ""} {
            lappend faults "$name is on chain $chain, which [dict get $chain_faults $chain]"
            incr off_chain
        } elseif {[dict get $chain_clocks $chain] ne $domain} {
            lappend faults "$name is on $domain in chain $chain of [dict get $chain_clocks $chain]"
            incr off_chain
        }
    }
}
foreach line [lrange $faults 0 19] {
    puts "  spare fault: $line"
}
if {[llength $faults] > 20} {
    puts "  ... and [expr {[llength $faults] - 20}] more"
}
if {[llength $in_use]} {
    puts "spares in use: [lsort -dictionary $in_use]"
}
result [expr {![llength $faults]}] "$tied spare inputs tied to their cluster's tielo, [llength $in_use] spares in use,\
    $spare_flops spare flops ($ring_flops on ring_clk), $off_chain off their chains, [llength $faults] faults"

# Count the spare flops behind a clock gate and the chains that end on a spare flop
set spare_ends {}
dict for {chain last} $chain_ends {
    if {$last ne "" && [dict exists $spare_cells $last]} {
        lappend spare_ends "$chain ([plain_name $last])"
    }
}
result [expr {!$gated_flops && ![llength $spare_ends]}] "$gated_flops of $spare_flops spare flops behind a clock gate,\
    [llength $spare_ends] of [dict size $chain_ends] chains ending on a spare flop[expr {[llength $spare_ends] ? \
    ": [join $spare_ends ", "]" : ""}]"

# Check the REVISION ties: both present, one driving, beside each other. Antenna diodes do not count as loads.
set ties {}
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[regexp {^u_ring\.u_registers\.g_revision\[(\d+)\]\.u_bit\.u_(high|low)$} $name -> bit level]} {
        dict set ties $bit $level $inst
    }
}
if {![dict size $ties]} {
    fail "no REVISION ties u_ring.u_registers.g_revision\[i\].u_bit.u_high and u_low in $stage"
}
set site_width [[[[ord::get_db] findMaster $scan_flop] getSite] getWidth]
set tie_faults 0
set revision 0
for {set bit 7} {$bit >= 0} {incr bit -1} {
    set problem {}
    set driving {}
    set loads {}
    set wire ""
    foreach level {high low} {
        if {![dict exists $ties $bit $level]} {
            lappend problem "no u_$level"
            continue
        }
        set inst [dict get $ties $bit $level]
        lassign [centre [$inst getBBox]] x y
        set count 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] ne $antenna_cell} {
                        incr count
                        lassign [centre [[$load getInst] getBBox]] load_x load_y
                        set wire [expr {abs($load_x - $x) + abs($load_y - $y)}]
                    }
                }
                incr count [llength [[$iterm getNet] getBTerms]]
            }
        }
        dict set loads $level $count
        if {$count} {
            lappend driving $level
        }
    }
    set gap ""
    if {![llength $problem]} {
        if {[llength $driving] != 1} {
            lappend problem "[llength $driving] ties with a load"
        } else {
            set revision [expr {$revision | (($driving eq "high") << $bit)}]
        }
        set high_box [[dict get $ties $bit high] getBBox]
        set low_box [[dict get $ties $bit low] getBBox]
        set gap [expr {(max([$high_box xMin], [$low_box xMin]) - min([$high_box xMax], [$low_box xMax])) / \
            $site_width}]
        if {[$high_box yMin] != [$low_box yMin]} {
            lappend problem "in different rows"
        } elseif {$gap < 0 || $gap > $revision_tie_sites} {
            lappend problem "$gap sites apart"
        }
    }
    if {[llength $problem]} {
        incr tie_faults
    }
    puts [format "REVISION bit %d: driven by %s, loads %s, gap %s sites, load %s um away%s" $bit \
        [expr {[llength $driving] ? $driving : "none"}] $loads [expr {$gap eq "" ? "-" : $gap}] \
        [expr {$wire eq "" ? "-" : [format %.1f [microns $wire]]}] \
        [expr {[llength $problem] ? ", [join $problem ", "]" : ""}]]
}
result [expr {!$tie_faults}] [format "REVISION ties read 0x%02X, %d bits with a fault (at most %d sites apart)" \
    $revision $tie_faults $revision_tie_sites]

# Report the totals against the expected bands
set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_SPACER" && ![$inst isPhysicalOnly]} {
        incr placed
    }
}
set share [expr {100.0 * [dict size $spare_cells] / $placed}]
set count [dict size $clusters]
puts [format "note: %d clusters (expected %d to %d), %d spare cells, %.2f%% of %d placed cells (expected %.1f to\
    %.1f%%)" $count {*}$expected_clusters [dict size $spare_cells] $share $placed {*}$expected_share]
if {$count < [lindex $expected_clusters 0] || $count > [lindex $expected_clusters 1] || \
        $share < [lindex $expected_share 0] || $share > [lindex $expected_share 1]} {
    puts "note: the spares lie outside the expected band"
}

if {$misses} {
    fail "spare check: $misses misses"
}
puts "spare check: all met"

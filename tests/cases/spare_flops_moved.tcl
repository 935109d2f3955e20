# Spare flops behind a clock gate and at the end of a chain

set block [ord::get_db_block]

proc spare_flop {name} {
    set flop [[ord::get_db_block] findInst $name]
    if {$flop eq "NULL"} {
        fail "no $name"
    }
    return $flop
}

# Connect a pin to a net whatever their hold from the repairs
proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    set net_kept [$net isDoNotTouch]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
    $net setDoNotTouch $net_kept
}

# Find the nearest branch buffer under a clock gate to the first cluster's flop0, or the nearest gate
# before the tree is built
set flop [spare_flop ${spare_prefix}00_flop0]
lassign [centre [$flop getBBox]] flop_x flop_y
set nearest ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *_branch* [$inst getName]] && $master eq $gate_branch_buffer} {
        set output [$inst findITerm X]
    } elseif {$master eq $clock_gate_cell} {
        set output [$inst findITerm GCLK]
    } else {
        continue
    }
    if {[$output getNet] eq "NULL"} {
        continue
    }
    lassign [centre [$inst getBBox]] x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    set branch [string match *_branch* [$inst getName]]
    if {$nearest eq "" || $branch > $nearest_branch || ($branch == $nearest_branch && $distance < $nearest_distance)} {
        set nearest $inst
        set nearest_net [$output getNet]
        set nearest_branch $branch
        set nearest_distance $distance
    }
}
if {$nearest eq ""} {
    fail "no clock gate or branch buffer to move the spare flop behind"
}

# Move its clock pin behind that buffer or gate
reconnect [$flop findITerm CLK] $nearest_net
puts [format "[$flop getName] clocked from [$nearest_net getName] of [$nearest getName], %.1f um away" \
    [microns $nearest_distance]]

# Take the second cluster's flop0 out of its chain, joining its neighbours, and put it at the end of chain 0
set flop [spare_flop ${spare_prefix}01_flop0]
set scan_net [[$flop findITerm $scan_data_pin] getNet]
set output [[$flop findITerm Q] getNet]
foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $flop} {
        reconnect $iterm $scan_net
    }
}
foreach bterm [$output getBTerms] {
    $bterm disconnect
    $bterm connect $scan_net
}
set port [$block findBTerm "scan_out\[0\]"]
set tail_net [$port getNet]
$port disconnect
reconnect [$flop findITerm $scan_data_pin] $tail_net
$port connect $output
puts "[$flop getName] moved to the end of chain 0, after [$tail_net getName]"

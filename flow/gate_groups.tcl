# Clock gate groups

source [file join [file dirname [info script]] load.tcl]
open_stage "" 0
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set flops [flop_cells]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    fail "no scan_en net"
}

# Name the register word of a flop: its RTL name without the bit index and the cell suffix
proc register_word {inst} {
    set name [string map {\\ ""} [$inst getName]]
    regsub {\$.*$} $name "" name
    regsub {\[\d+\]$} $name "" name
    return $name
}

# Collect every clock gate with the flops that it clocks, each flop by its register word
set gates {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $gate_master} {
        continue
    }
    set output [$inst findITerm GCLK]
    set words [dict create]
    foreach load [[$output getNet] getITerms] {
        if {$load eq $output} {
            continue
        }
        set flop [$load getInst]
        set master [[$flop getMaster] getName]
        if {![dict exists $flops $master] || [[$load getMTerm] getName] ne [dict get $flops $master]} {
            fail "[$inst getName] clocks [$flop getName]/[[$load getMTerm] getName], which is not a flop's clock pin"
        }
        dict lappend words [register_word $flop] $load
    }
    lappend gates $inst $words
}
puts "gate groups: [expr {[llength $gates] / 2}] clock gates from synthesis"

# Gather the flops of each register word over all gates of the same clock and enable, since synthesis
# shares a word out over gates of eight flops
set groups [dict create]
foreach {gate words} $gates {
    set clock [[$gate findITerm CLK] getNet]
    set enable [[$gate findITerm GATE] getNet]
    dict for {word loads} $words {
        dict lappend groups [list $clock $enable $word] {*}$loads
    }
}

# Give every register word a gate of its own, and split a word over more gates where it has more
# flops than one gate's branches can clock. A gate of one word can then take a new load condition
# in metal alone.
set created 0
set sizes {}
set parts_of_word [dict create]
dict for {key loads} $groups {
    dict incr parts_of_word [lindex $key 2] [expr {([llength $loads] + $gate_group_bits - 1) / $gate_group_bits}]
}
set part_number [dict create]
dict for {key loads} $groups {
    lassign $key clock enable word
    set named [lmap load $loads { list [[$load getInst] getName] $load }]
    set loads [lmap pair [lsort -dictionary -index 0 $named] { lindex $pair 1 }]
    set parts [expr {([llength $loads] + $gate_group_bits - 1) / $gate_group_bits}]
    for {set part 0} {$part < $parts} {incr part} {
        set base [regsub -all {[^A-Za-z0-9_.]} $word "_"]
        dict incr part_number $word
        set number [dict get $part_number $word]
        set name [expr {[dict get $parts_of_word $word] > 1 ? "${base}_gate_[expr {$number - 1}]" : "${base}_gate"}]
        if {[$block findInst $name] ne "NULL"} {
            fail "two clock gates named $name"
        }
        set new_gate [odb::dbInst_create $block $gate_master $name]
        [$new_gate findITerm CLK] connect $clock
        [$new_gate findITerm GATE] connect $enable
        [$new_gate findITerm SCE] connect $scan_enable
        set net [odb::dbNet_create $block "${name}_clock"]
        [$new_gate findITerm GCLK] connect $net
        set group [lrange $loads [expr {$part * $gate_group_bits}] [expr {($part + 1) * $gate_group_bits - 1}]]
        foreach load $group {
            $load disconnect
            $load connect $net
        }
        lappend sizes [llength $group]
        incr created
    }
}

# Remove the synthesized gates, their emptied clock nets, and ties that only held their test enables
foreach {gate words} $gates {
    set old_output [[$gate findITerm GCLK] getNet]
    set test_net [[$gate findITerm SCE] getNet]
    odb::dbInst_destroy $gate
    if {[llength [$old_output getITerms]] == 0 && [llength [$old_output getBTerms]] == 0} {
        odb::dbNet_destroy $old_output
    }
    if {$test_net ne "NULL" && $test_net ne $scan_enable} {
        set ties {}
        set others 0
        foreach iterm [$test_net getITerms] {
            if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
                lappend ties [$iterm getInst]
            } else {
                incr others
            }
        }
        if {$others == 0} {
            foreach tie $ties {
                odb::dbInst_destroy $tie
            }
            odb::dbNet_destroy $test_net
        }
    }
}

# Report the groups
set sizes [lsort -integer $sizes]
set flops_gated [tcl::mathop::+ {*}$sizes]
puts [format "gate groups: %d gates for %d flops, %d to %d flops a gate, median %d" $created $flops_gated \
    [lindex $sizes 0] [lindex $sizes end] [lindex $sizes [expr {[llength $sizes] / 2}]]]
foreach {low high} {1 1 2 4 5 8 9 16 17 32 33 64} {
    set count 0
    foreach size $sizes {
        if {$size >= $low && $size <= $high} {
            incr count
        }
    }
    puts [format "gate groups: %2d to %2d flops: %d gates" $low $high $count]
}

write_verilog $::env(GROUPS_NETLIST)
puts "gate groups: wrote $::env(GROUPS_NETLIST)"

# Scan flop swap

source [file join [file dirname [info script]] load.tcl]

# Leave the constraints out, since they name flops that this stage replaces
open_stage 1_floorplan 0
set block [ord::get_db_block]

# Swap by database edits: scan_replace is not used, because it crashes on this kit once the grid exists
set scan_master [[ord::get_db] findMaster $scan_flop]
set inverter [[ord::get_db] findMaster sg13g2_inv_1]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    fail "no scan_en net"
}
set flops [flop_cells]
set swapped 0
set inverted 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $flops [$master getName]] || $master eq $scan_master} {
        continue
    }

    # Note the signal connections, then make the scan flop under the same name
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        set iterm [$flop findITerm $pin]
        if {$iterm ne "NULL"} {
            $iterm connect $net
        } elseif {$pin eq "Q_N"} {
            # Drive a used inverted output from Q, which the scan flop lacks
            set q [$flop findITerm Q]
            if {[$q getNet] eq "NULL"} {
                $q connect [odb::dbNet_create $block "${name}_q"]
            }
            set complement [odb::dbInst_create $block $inverter "${name}_q_n"]
            [$complement findITerm A] connect [$q getNet]
            [$complement findITerm Y] connect $net
            incr inverted
        } else {
            fail "$name: pin $pin of [$master getName] has no match on $scan_flop"
        }
    }
    [$flop findITerm $scan_enable_pin] connect $scan_enable
    incr swapped
}
puts "swapped $swapped flops to $scan_flop, $inverted with an inverter for Q_N"

# Count the flops that are not scan flops now
set plain 0
foreach inst [$block getInsts] {
    if {[dict exists $flops [[$inst getMaster] getName]] && [$inst getMaster] ne $scan_master} {
        incr plain
    }
}
if {$plain} {
    fail "$plain flops are left without scan"
}

save_stage 2_scan_swap

# Scan stitching by location

source [file join [file dirname [info script]] load.tcl]
open_stage 6_place
apply_rules
set block [ord::get_db_block]
set core [$block getCoreArea]

# Sort the scan flops by clock
set scan_enable [$block findNet scan_en]
set flops [flop_cells]
set domains {core_clk {} ring_clk {}}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $flops [$master getName]]} {
        continue
    }
    if {[$inst findITerm $scan_data_pin] eq "NULL"} {
        fail "[$inst getName] is a flop without scan"
    }
    set clocks [sources [[$inst findITerm [dict get $flops [$master getName]]] getNet]]
    if {[llength $clocks] != 1 || ![dict exists $domains $clocks]} {
        fail "[$inst getName] is clocked by {$clocks}"
    }
    dict lappend domains $clocks $inst
    set enable [[$inst findITerm $scan_enable_pin] getNet]
    if {$enable eq "NULL" || [sources $enable] ne "scan_en"} {
        fail "[$inst getName] has no scan enable from scan_en: [expr {$enable eq "NULL" ? "open" : [sources $enable]}]"
    }
}
puts "scan flops: [llength [dict get $domains core_clk]] on core_clk, [llength [dict get $domains ring_clk]] on ring_clk"

# Find the synchronizers' first stages
set first_stages [first_stages [concat {*}[dict values $domains]]]

# Order each clock's flops along a Hilbert curve over the core, in steps of about a row, so that
# each chain covers a compact patch and the wire from flop to flop stays short
proc hilbert_index {x y order} {
    set index 0
    for {set step [expr {1 << ($order - 1)}]} {$step > 0} {set step [expr {$step >> 1}]} {
        set right [expr {($x & $step) > 0}]
        set up [expr {($y & $step) > 0}]
        incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
        if {!$up} {
            if {$right} {
                set x [expr {$step - 1 - $x}]
                set y [expr {$step - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}
proc curve_order {insts} {
    set core [[ord::get_db_block] getCoreArea]
    set span [expr {max([$core dx], [$core dy])}]
    set row [[[[ord::get_db] findMaster $::scan_flop] getSite] getHeight]
    set order [expr {int(ceil(log(double($span) / $row) / log(2)))}]
    set cells [expr {1 << $order}]
    set keyed {}
    foreach inst $insts {
        lassign [centre [$inst getBBox]] x y
        set column [expr {min($cells - 1, ($x - [$core xMin]) * $cells / $span)}]
        set line [expr {min($cells - 1, ($y - [$core yMin]) * $cells / $span)}]
        lappend keyed [list [hilbert_index $column $line $order] $inst]
    }
    return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}
set core_order [curve_order [dict get $domains core_clk]]
set chains {}
set count [llength $core_order]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend chains [lrange $core_order $first $last]
}
lappend chains [curve_order [dict get $domains ring_clk]]

# Stitch each chain from scan_in to scan_out
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set members [lindex $chains $chain]
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL" || ![llength $members]} {
        fail "chain $chain has no ports or no flops"
    }

    # Start at the end nearer to scan_in, and end on a flop that is no synchronizer's first stage
    # and has a reset. A flop without reset would leave scan_out unknown after reset in functional mode.
    # Nor may a spare flop end a chain, because it is held from the repairs and its net to scan_out
    # gets no port buffer.
    lassign [centre [$input getBBox]] pin_x pin_y
    lassign [centre [[lindex $members 0] getBBox]] head_x head_y
    lassign [centre [[lindex $members end] getBBox]] tail_x tail_y
    if {abs($tail_x - $pin_x) + abs($tail_y - $pin_y) < abs($head_x - $pin_x) + abs($head_y - $pin_y)} {
        set members [lreverse $members]
    }
    for {set i [expr {[llength $members] - 1}]} {$i >= 0 && ([lindex $members $i] in $first_stages || \
            [string match ${spare_prefix}* [[lindex $members $i] getName]] || \
            ![llength [sources [[[lindex $members $i] findITerm RESET_B] getNet]]])} {incr i -1} {}
    if {$i < 0} {
        fail "chain $chain has no flop with a reset that is no first stage and no spare"
    }
    set members [concat [lreplace $members $i $i] [list [lindex $members $i]]]

    # Connect each scan input to the output before it
    set previous [$input getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$chain"]
        $input connect $previous
    }
    set length 0
    set last_x $pin_x
    set last_y $pin_y
    foreach inst $members {
        set scan_data [$inst findITerm $scan_data_pin]
        if {[$scan_data getNet] ne "NULL"} {
            $scan_data disconnect
        }
        $scan_data connect $previous
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $block "[$inst getName]_scan"]
        }
        set previous [$q getNet]
        lassign [centre [$inst getBBox]] x y
        incr length [expr {abs($x - $last_x) + abs($y - $last_y)}]
        set last_x $x
        set last_y $y
    }

    # Replace the tie on scan_out with the chain's last output
    set tied [$output getNet]
    if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
            set tie [$iterm getInst]
            $iterm disconnect
            set used 0
            foreach other [$tie getITerms] {
                if {[$other getSigType] ni {POWER GROUND} && [$other getNet] ne "NULL"} {
                    incr used
                }
            }
            if {!$used} {
                odb::dbInst_destroy $tie
            }
        }
        $output disconnect
        if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
            odb::dbNet_destroy $tied
        }
    }
    $output connect $previous
    lassign [centre [$output getBBox]] pin_x pin_y
    incr length [expr {abs($pin_x - $last_x) + abs($pin_y - $last_y)}]
    puts [format "chain %d: %d flops on %s from %s to %s, %.0f um" $chain [llength $members] \
        [expr {$chain < $core_chains ? "core_clk" : "ring_clk"}] [$input getName] [$output getName] [microns $length]]
}

# Stop on an unconstrained endpoint
set_wire_estimates
estimate_parasitics -placement
tee -variable setup_log -quiet {check_setup -verbose -unconstrained_endpoints}
if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $setup_log -> open_ends]} {
    puts [join [lrange [split $setup_log "\n"] 0 20] "\n"]
    fail "$open_ends unconstrained endpoints"
}
puts "every endpoint is constrained"

# Stop on an illegal macro placement
set macros [swath_macros]
set grid_step [[ord::get_db_tech] getManufacturingGrid]
foreach entry $macros {
    lassign $entry inst bank pair
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || \
            [$box yMax] > [$core yMax]} {
        fail "[$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid_step || [$box yMin] % $grid_step} {
        fail "[$inst getName] is off the manufacturing grid"
    }
    if {![$inst isFixed]} {
        fail "[$inst getName] is not fixed"
    }
    foreach other $macros {
        set other_box [[lindex $other 0] getBBox]
        if {[lindex $other 0] ne $inst && [$box xMax] > [$other_box xMin] && [$other_box xMax] > [$box xMin] && \
                [$box yMax] > [$other_box yMin] && [$other_box yMax] > [$box yMin]} {
            fail "[$inst getName] overlaps [[lindex $other 0] getName]"
        }
    }
}
puts "macros inside the core, on the grid, fixed and apart"

# Stop on an unconnected supply pin
global_connect
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            fail "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
puts "every supply pin is connected"

# Report setup at the slow corner with the derate
report_tns
report_worst_slack -max -digits 3
report_checks -path_delay max -group_path_count 3 -format end

# Estimate the static drop, fed at the supply pins, at the default activity
report_power
foreach net_name {VDD VSS} {
    analyze_power_grid -net $net_name -source_type STRAPS
}

save_stage 7_scan
write_verilog [stage_file 7_scan v]

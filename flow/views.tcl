# Hand-off views

source [file join [file dirname [info script]] load.tcl]
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $::env(VIEW_DIR)
set work $::env(VIEW_WORK)
file mkdir $views $work
puts "views: $mode mode at the $corner corner"

# Name the view files after the product, while the cell keeps the block's name
set view_name $::env(VIEW_NAME)

# Check that sign-off timed this layout, by the checksum of the DEF in its report
# The views take sign-off's parasitics, because the place-and-route tool's own extraction reads 3% more
# capacitance than sign-off's from the same layout and rules.
set signoff $::env(VIEW_SIGNOFF)
set report [file join $signoff report.json]
set layout [stage_file $::env(VIEW_STAGE) def]
if {![file exists $report]} {
    fail "no sign-off report in $signoff: run sign-off on $layout before the views"
}
set channel [open $report]
set text [read $channel]
close $channel
if {![regexp "\"(?:\[^\"\]*/)?$::env(VIEW_STAGE)\\.def\": \"(\[0-9a-f\]+)\"" $text -> timed]} {
    fail "$report names no $::env(VIEW_STAGE).def among its inputs"
}
set checksum [lindex [exec sha256sum $layout] 0]
if {$checksum ne $timed} {
    fail "sign-off in $signoff timed another layout than $layout (DEF sha256 $timed, not $checksum)"
}
set spef [file join $signoff parasitics $::env(VIEW_SIGNOFF_CORNER).spef]
if {![file exists $spef]} {
    fail "no sign-off parasitics at $::env(VIEW_SIGNOFF_CORNER) in $signoff"
}
puts "views: sign-off timed $layout, parasitics $spef"

# Read the final layout, one corner's libraries and sign-off's parasitics at that corner
# Each corner gets a session of its own, because a timing model written with several corners
# loaded takes the slow corner's clock-to-output for every corner.
read_db [stage_file $::env(VIEW_STAGE) odb]
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_spef $spef

# Check that the parasitics cover every driver on a routed net
set bare 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL")} {
            incr bare
        }
    }
}
tee -variable annotation -quiet {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "no count of unannotated drivers in the parasitics report"
}
if {$unannotated != $bare} {
    fail "$unannotated drivers have no parasitics, and $bare have no routed wire"
}
puts "views: parasitics on every routed driver, none on the $bare unrouted ones"

# Read the mode's constraints on the built tree
set ::clock_tree_built 1
read_constraints

# Read the parasitics again, because a load set by the constraints is timed wrongly until then
read_spef $spef

# Report the mean clock arrivals, from which the port budgets count
foreach clock $clock_ports {
    puts [format "views: mean arrival of %s at the registers %.3f ns" $clock [mean_clock_arrival $clock]]
}

# Write the constraints with every port budget resolved to its reference register
set resolved [file join $work ${mode}_$corner.sdc]
write_sdc -digits 6 $resolved
if {$corner eq "slow"} {
    file copy -force $resolved $views/${view_name}_$mode.sdc
    puts "views: wrote $views/${view_name}_$mode.sdc"
}

# Leave the clock ports undriven in the timing model
# A model counts the clock port's driving cell into every arc, and the chip's own tree replaces that driver.
set channel [open $resolved]
set text [read $channel]
close $channel
set dropped [regsub -all -line "^set_driving_cell .*\\\[get_ports \\{([join $clock_ports |])\\}\\\]\n" $text "" text]
if {$dropped != [llength $clock_ports]} {
    fail "found $dropped driving cells on the clock ports $clock_ports, not [llength $clock_ports]"
}
set model_sdc [file join $work ${mode}_${corner}_model.sdc]
set channel [open $model_sdc w]
puts -nonewline $channel $text
close $channel

# Write the timing model from those constraints in a mode of its own
set_mode model
read_sdc $model_sdc
read_spef $spef
foreach clock $clock_ports {
    puts [format "views: mean arrival of %s without the port's driving cell %.3f ns" $clock [mean_clock_arrival $clock]]
}
set model_name [expr {$mode eq "shift" ? "${view_name}_${mode}_$corner" : "${view_name}_$corner"}]
set model $views/$model_name.lib
if {$mode eq "func_125"} {
    set model [file join $work ${mode}_$corner.lib]
}
# Take the timing model settings that the make include names
if {[info exists ::env(VIEW_HOOK)] && $::env(VIEW_HOOK) ne ""} {
    source $::env(VIEW_HOOK)
}
write_timing_model -library_name $model_name $model
puts "views: wrote $model"

# Check that the 125 MHz model equals the 115 MHz one, so that one set of models serves both grades.
# A model holds the layout's delay arcs and its setup and hold checks at the ports, which the period
# does not change, and the chip's constraints bring the clock.
if {$mode eq "func_125"} {
    set delivered $views/$model_name.lib
    if {![file exists $delivered]} {
        fail "no $delivered to hold the 125 MHz model to: write the func views of the corner first"
    }
    set texts {}
    foreach file [list $delivered $model] {
        set channel [open $file]
        lappend texts [split [read $channel] "\n"]
        close $channel
    }
    lassign $texts delivered_lines model_lines
    set count [expr {max([llength $delivered_lines], [llength $model_lines])}]
    set differing 0
    set first ""
    for {set index 0} {$index < $count} {incr index} {
        if {[lindex $delivered_lines $index] ne [lindex $model_lines $index]} {
            incr differing
            if {$first eq ""} {
                set first [expr {$index + 1}]
            }
        }
    }
    if {$differing} {
        fail "the 125 MHz model at $corner differs from $delivered in $differing lines, first at line $first"
    }
    puts "views: the 125 MHz model at $corner equals $delivered in all $count lines"
}

# Write the corner's parasitics with the functional model
if {$mode eq "func"} {
    file copy -force $spef $views/${view_name}_$corner.spef
    puts "views: wrote $views/${view_name}_$corner.spef"
}

if {$mode ne "func" || $corner ne "slow"} {
    exit
}

# Write the netlist without fill
write_verilog -remove_cells $fill_cells $views/$view_name.v
puts "views: wrote $views/$view_name.v"

# Write the abstract with every layer in use closed, then open the reserved tracks and the supply pins
set block [ord::get_db_block]
set die [$block getDieArea]
set bloated [file join $work $design.lef]
write_abstract_lef -bloat_occupied_layers $bloated
set channel [open $bloated]
set text [read $channel]
close $channel

proc obstruction {x1 y1 x2 y2} {
    return [format "      RECT %.3f %.3f %.3f %.3f ;" [microns $x1] [microns $y1] [microns $x2] [microns $y2]]
}

# Close Metal1 to Metal4 over the whole block
set obstructions {"  OBS"}
foreach name {Metal1 Metal2 Metal3 Metal4} {
    lappend obstructions "    LAYER $name ;" [obstruction [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
}

# Find the reserved tracks from their blockages across the die
set layer [tech_layer $reserved_layer]
set reserved {}
foreach blockage [$block getObstructions] {
    set box [$blockage getBBox]
    if {[$box getTechLayer] eq $layer && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
        lappend reserved [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}
set reserved [lsort -integer -unique $reserved]
if {![llength $reserved]} {
    fail "no reserved $reserved_layer tracks in the layout"
}

# Close each slot between the reserved tracks, keeping the kit's spacing to a least-width wire on each.
# The slots are given the least width as their design rule width, because the block's own shapes in
# them keep the spacing that their real widths need and a router would otherwise ask the wide slot's.
set width [$layer getWidth]
set keep [expr {$width / 2 + [$layer findV55Spacing $width [$die dx]]}]
lappend obstructions "    LAYER $reserved_layer DESIGNRULEWIDTH [format %.3f [microns $width]] ;"
set bottom [$die yMin]
set slots 0
foreach y [concat $reserved [expr {[$die yMax] + $keep}]] {
    if {$y - $keep > $bottom} {
        lappend obstructions [obstruction [$die xMin] $bottom [$die xMax] [expr {$y - $keep}]]
        incr slots
    }
    set bottom [expr {$y + $keep}]
}
puts [format "abstract: %d slots closed on %s, %d reserved tracks open with %.3f um to each side" $slots \
    $reserved_layer [llength $reserved] [microns [expr {$keep - $width / 2}]]]

# Close the supply layer between the straps, which stay open as the supply pins
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] eq $supply_layer} {
                    lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
}
if {![llength $straps]} {
    fail "no supply pins on $supply_layer"
}
lappend obstructions "    LAYER $supply_layer ;"
set left [$die xMin]
foreach strap [lsort -integer -index 0 $straps] {
    lassign $strap x1 y1 x2 y2
    if {$x1 > $left} {
        lappend obstructions [obstruction $left [$die yMin] $x1 [$die yMax]]
    }
    if {$y1 > [$die yMin]} {
        lappend obstructions [obstruction $x1 [$die yMin] $x2 $y1]
    }
    if {$y2 < [$die yMax]} {
        lappend obstructions [obstruction $x1 $y2 $x2 [$die yMax]]
    }
    set left $x2
}
if {$left < [$die xMax]} {
    lappend obstructions [obstruction $left [$die yMin] [$die xMax] [$die yMax]]
}
puts "abstract: [llength $straps] supply straps open on $supply_layer"
lappend obstructions "  END"

# Put the obstructions in place of the bloated ones
if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n[join $obstructions \n]\n" text]} {
    fail "no obstructions in $bloated"
}
set channel [open $views/$view_name.lef w]
puts -nonewline $channel $text
close $channel
puts "views: wrote $views/$view_name.lef"

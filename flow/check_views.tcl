# Hand-off constraints check

source [file join [file dirname [info script]] settings.tcl]
set views $::env(VIEW_DIR)
set view_name $::env(VIEW_NAME)
set corner slow

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

# Read the hand-off netlist and the corner's parasitics, as a chip team would
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_verilog $views/$view_name.v
link_design $design
read_spef $views/${view_name}_$corner.spef

# Read each mode's constraints in a mode of its own and stop on any line that warns
set problems 0
foreach mode $::env(VIEW_MODES) {
    set sdc_files [list $views/${view_name}_$mode.sdc]
    if {[info exists ::env(VIEW_CHECK_EDIT)] && $mode eq "func"} {
        puts "adding $::env(VIEW_CHECK_EDIT) to the $mode constraints"
        lappend sdc_files $::env(VIEW_CHECK_EDIT)
    }
    set_mode $mode
    foreach sdc $sdc_files {
        set failed [catch {tee -variable sdc_log -quiet [list read_sdc $sdc]} message]
        set lines [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $sdc_log]
        if {$failed} {
            lappend lines $message
        }
        foreach line $lines {
            puts "  $sdc: $line"
        }
        incr problems [llength $lines]
        puts "$mode: $sdc read, [llength $lines] lines that warn"
    }

    # Report the mode's worst slacks
    puts "$mode: [llength [all_clocks]] clocks, worst setup slack [format %.3f [worst_slack -max]] ns,\
        hold [format %.3f [worst_slack -min]] ns"
}

if {$problems} {
    fail "$problems lines of the hand-off constraints warn"
}
puts "hand-off constraints read cleanly on the netlist and the $corner parasitics"

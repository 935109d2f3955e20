# Timing of a routed stage at one corner

source [file join [file dirname [info script]] load.tcl]

set stage [expr {[info exists ::env(PNR_CHECK_STAGE)] ? $::env(PNR_CHECK_STAGE) : "12_eco"}]
set corner $::env(REPORT_CORNER)
puts "timing $stage at the $corner corner with $::env(PNR_SDC)"
read_db [stage_file $stage odb]
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
set ::clock_tree_built 1
read_constraints

# Read the corner's parasitics
extract_corners $corner

# Report slack and the tightest capacitance limit
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
tee -variable capacitance {report_check_types -max_capacitance -digits 4}
set worst_pin ""
set worst_ratio 0.0
foreach line [split $capacitance "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit load slack] && $limit > 0} {
        set ratio [expr {$load / $limit}]
        if {$ratio > $worst_ratio} {
            set worst_ratio $ratio
            set worst_pin "$pin $load of $limit"
        }
    }
}
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
puts [format "corner %s: setup %.3f ns, hold %.3f ns, worst capacitance %.1f%% of its limit (%s)" \
    $corner $setup $hold [expr {100 * $worst_ratio}] $worst_pin]

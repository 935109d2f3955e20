# Four-macro trial timing

source [file join [file dirname [info script]] .. load.tcl]

set stage [expr {[info exists ::env(PNR_CHECK_STAGE)] ? $::env(PNR_CHECK_STAGE) : "7_scan"}]
if {![regexp {^(\d+)_} $stage -> stage_number]} {
    fail "no stage number in $stage"
}
set tree_built [expr {$stage_number >= 8}]
read_db [stage_file $stage odb]
foreach lib $slow_libs {
    read_liberty $lib
}
if {$tree_built} {
    set ::clock_tree_built 1
}
read_constraints
if {$tree_built} {
    release_test_mode
}
set_wire_estimates
set_extraction_rules_file $extraction_rules
estimate_parasitics -placement
set period [get_property [get_clocks core_clk] period]
puts "timing $stage at the slow corner, [expr {$tree_built ? "propagated" : "ideal"}] clocks, wires estimated from placement"

# Report setup against the trial's bound: within 5% of the period before the tree
set worst [sta::worst_slack -max]
set bound [expr {-0.05 * $period}]
puts [format "trial: %s setup at slow: worst slack %.3f ns, period %.3f ns, bound %.3f ns (%s)" $stage $worst \
    $period $bound [expr {$worst >= $bound ? "within" : "outside"}]]
report_checks -path_delay max -group_path_count 5 -format end

# Report the worst read of each macro, from its clock pin through its read data to a capture register,
# with the clock's latency at both ends
foreach entry [lsort -index 1 -integer [lsort -index 2 -integer [swath_macros]]] {
    lassign $entry inst bank lane
    set name [$inst getName]
    set outputs [get_pins -quiet "$name/A_DOUT*"]
    if {![llength $outputs]} {
        fail "no read data pins on $name"
    }
    set path [lindex [find_timing_paths -through $outputs -path_delay max -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        fail "no timed path through the read data of $name"
    }
    # Read the macro's clock arrival at its pin, since the path's source latency holds only the source's
    set macro_clock [expr {$tree_built ? [get_property [get_pins $name/A_CLK] arrival_max_rise] : 0.0}]
    puts [format "trial: %s read bank %d lane %d: slack %.3f ns into %s, data at %.3f ns, clock latency %.3f ns at the\
        macro and %.3f ns at the capture" $stage $bank $lane [expr {[$path slack] * 1e9}] \
        [get_full_name [$path pin]] [expr {[$path data_arrival_time] * 1e9}] \
        $macro_clock [expr {[$path target_clk_delay] * 1e9}]]
    report_checks -through $outputs -path_delay max -format full_clock_expanded
}

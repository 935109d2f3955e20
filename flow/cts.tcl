# Clock tree

source [file join [file dirname [info script]] load.tcl]
open_stage 7_scan 1 {slow fast}
apply_rules
set block [ord::get_db_block]
set core [$block getCoreArea]
set_wire_estimates

# Find the column gap between the macro columns
foreach entry [swath_macros] {
    lassign $entry inst bank pair
    dict set macro_box $bank $pair [$inst getBBox]
}
set gap_x [expr {([[dict get $macro_box 1 0] xMax] + [[dict get $macro_box 1 1] xMin]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

# Put a buffer at the clock pin and the root at the block's centre, in the column gap, so that the trunk
# between them runs down the gap and the tree spreads from the middle. Both are kept through the repairs.
set clock_pin [$block findBTerm core_clk]
lassign [centre [$clock_pin getBBox]] pin_x pin_y
set root [insert_buffer -buffer_cell $clock_root_buffer -net core_clk \
    -location [list [microns $gap_x] [microns $centre_y]] -buffer_name clock_root -net_name clock_root]
set entry [insert_buffer -buffer_cell $clock_root_buffer -net core_clk \
    -location [list [microns $pin_x] [expr {[microns $pin_y] - 10.0}]] -buffer_name clock_entry -net_name clock_trunk]
detailed_placement
set_dont_touch [list $root $entry]

# Build the trees on both clocks, behind the clock gates too. The tree is built without regard to the
# data paths, because the timing-driven tree clocks the macros up to 0.9 ns ahead of their capture registers.
clock_tree_synthesis \
    -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size \
    -max_skew $clock_max_skew \
    -max_slew $clock_max_slew \
    -apply_ndr none \
    -no_timing
report_cts

# Time with the tree's own latencies and the port budgets that follow it
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_clock_skew -hold

# Repair limits, setup and hold on the tree
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

# Give the clock nets above the leaves the double-spacing rule
set upper 0
dict for {net leaf} [clock_nets] {
    if {!$leaf} {
        assign_ndr -ndr clock_double_spacing -net [$net getName]
        incr upper
    }
}
puts "clock rule on $upper nets above the leaves"

# Report timing at both corners
report_clock_latency
report_clock_skew
report_clock_skew -hold
report_tns
report_tns -min
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_check_types -max_fanout -max_slew -max_capacitance -violators
save_stage 8_cts

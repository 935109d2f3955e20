# Swath deskew layout constraints

# Periods and port budgets
set core_period 8.695
set ring_period 40.0
set west_input 4.3
set south_input 3.9
set east_input 4.3
set east_output 3.5
set ring_input 16.0
set ring_output 16.0
set scan_input 4.3
set scan_output 3.5

source [file join [file dirname [info script]] swath_deskew_common.sdc]

# North: scan enable and test mode, against both clocks
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_reference -max 4.3 -add_delay $test_inputs
set_input_delay {*}$core_reference -min 0.0 -add_delay $test_inputs
set_input_delay {*}$ring_reference -max 4.3 -add_delay $test_inputs
set_input_delay {*}$ring_reference -min 0.0 -add_delay $test_inputs

# Leave scan enable and test mode free, unlike the sign-off modes, so that the shift paths get hold repair
# and the enable nets get buffer trees. Both reach registers of both clocks, and at the functional periods
# a delay against one clock says nothing about a register of the other, so bound every path between the
# clocks, ports included, like a crossing. Shift mode times these ports against each clock at 40 ns.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Swath deskew scan shift mode

# Periods and port budgets
set core_period 40.0
set ring_period 40.0
set west_input 16.0
set south_input 16.0
set east_input 16.0
set east_output 16.0
set ring_input 16.0
set ring_output 16.0
set scan_input 16.0
set scan_output 16.0

# Hold test mode on in shift mode, where it bypasses the reset synchronizers. The scan enable stays free, so
# its net to every scan flop, clock gate and macro enable is timed.
set_case_analysis 1 [get_ports test_mode]

set crossing_starts registers
set clocks_in_phase 1

source [file join [file dirname [info script]] swath_deskew_common.sdc]

# North: asynchronous resets, bounded as the asynchronous inputs they are
set_max_delay -ignore_clock_latency $core_period -from $reset_inputs

# North: scan enable, against both clocks, which run together at 25 MHz in shift
set_input_delay {*}$core_reference -max 16.0 -add_delay [get_ports scan_en]
set_input_delay {*}$core_reference -min 0.0 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_reference -max 16.0 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_reference -min 0.0 -add_delay [get_ports scan_en]

# North: test mode
set_input_delay {*}$core_reference -max 16.0 [get_ports test_mode]
set_input_delay {*}$core_reference -min 0.0 [get_ports test_mode]

# Swath deskew functional mode, both speed grades

# Hold scan shift off in functional mode. The scan enable selects the chains, opens every clock gate and
# disables the swath buffer macros, none of which the function uses.
set_case_analysis 0 [get_ports scan_en]

# Hold test mode off in functional mode. Test mode bypasses the reset synchronizers for scan.
set_case_analysis 0 [get_ports test_mode]

set crossing_starts clocks
set clocks_in_phase 0

source [file join [file dirname [info script]] swath_deskew_common.sdc]

# North: asynchronous resets, bounded as the asynchronous inputs they are
set_max_delay -ignore_clock_latency $core_period -from $reset_inputs

# North: scan enable and test mode
set_input_delay {*}$core_reference -max 4.3 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_reference -min 0.0 [get_ports {scan_en test_mode}]

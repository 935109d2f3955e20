# Swath deskew functional mode, 125 MHz grade

# Periods and port budgets
set core_period 8.000
set ring_period 40.0
set west_input 4.3
set south_input 3.9
set east_input 4.3
set east_output 3.5
set ring_input 16.0
set ring_output 16.0
set scan_input 4.3
set scan_output 3.5

source [file join [file dirname [info script]] swath_deskew_func_mode.sdc]

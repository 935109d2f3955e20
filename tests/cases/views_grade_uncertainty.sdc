# 125 MHz functional constraints with a setup uncertainty of their own

source [file join [file dirname [info script]] .. .. constraints swath_deskew_func_125.sdc]

set_clock_uncertainty -setup 0.30 [get_clocks core_clk]

# Port budget against a register that the netlist does not hold

set_input_delay 4.3 -clock [get_clocks {core_clk}] -max -add_delay \
    -reference_pin [get_pins {u_front.u_capture.stale_sample$_DFF_PP0_/CLK}] [get_ports {sample_valid}]

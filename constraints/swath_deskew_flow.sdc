# Swath deskew layout constraints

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

set crossing_starts clocks

# Time hold between the clocks, which run in phase in shift mode, in the routed ECO. Its hold repair mends
# the crossings on extracted wires once both trees are routed.
set clocks_in_phase [expr {[info exists ::routed_eco] && $::routed_eco}]

source [file join [file dirname [info script]] swath_deskew_common.sdc]

# North: resets, timed here as inputs with no delay against their own clock, which bounds them to one
# period as the sign-off modes do. A bound by set_max_delay would put every register clear behind an
# exception, and synthesis then keeps the enable multiplexer of every register that the clear resets.
set_input_delay {*}$core_reference -max 0.0 [get_ports core_rst_n]
set_input_delay {*}$core_reference -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$ring_reference -max 0.0 [get_ports ring_rst_n]
set_input_delay {*}$ring_reference -min 0.0 [get_ports ring_rst_n]

# North: scan enable, against both clocks
set_input_delay {*}$core_reference -max 4.3 -add_delay [get_ports scan_en]
set_input_delay {*}$core_reference -min 0.0 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_reference -max 4.3 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_reference -min 0.0 -add_delay [get_ports scan_en]

# North: test mode, against core_clk alone. It selects the register clears in the reset synchronizers, and
# a clear timed against two clocks counts as untimed, so synthesis keeps the enable multiplexers behind it.
# Its paths into ring_clk registers fall under the crossing bound below.
set_input_delay {*}$core_reference -max 4.3 [get_ports test_mode]
set_input_delay {*}$core_reference -min 0.0 [get_ports test_mode]

# Leave scan enable and test mode free, unlike the sign-off modes, so that the shift paths get hold repair
# and the enable nets get buffer trees. Their paths into the other clock's registers fall under the
# crossing bounds.

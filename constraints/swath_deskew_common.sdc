# Swath deskew clocks and ports

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.26 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk ring_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {core_clk ring_clk}]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set ring_reference [at_mean_arrival ring_clk]

# West: samples from the readout
set west_inputs [get_ports {sample_valid sample_data[*] sample_sweep_start sample_reverse}]
set_input_delay {*}$core_reference -max $west_input $west_inputs
set_input_delay {*}$core_reference -min 0.0 $west_inputs

# South: encoder
set south_inputs [get_ports {encoder_count[*] encoder_tick}]
set_input_delay {*}$core_reference -max $south_input $south_inputs
set_input_delay {*}$core_reference -min 0.0 $south_inputs

# East: pixels to the compressor
set_input_delay {*}$core_reference -max $east_input [get_ports pixel_ready]
set_input_delay {*}$core_reference -min 0.0 [get_ports pixel_ready]
set east_outputs [get_ports {pixel_valid pixel_data[*] pixel_line[*] pixel_last}]
set_output_delay {*}$core_reference -max $east_output $east_outputs
set_output_delay {*}$core_reference -min 0.0 $east_outputs

# North: register ring
set ring_inputs [get_ports {ring_frame_in ring_data_in[*]}]
set_input_delay {*}$ring_reference -max $ring_input $ring_inputs
set_input_delay {*}$ring_reference -min 0.0 $ring_inputs
set ring_outputs [get_ports {ring_frame_out ring_data_out[*]}]
set_output_delay {*}$ring_reference -max $ring_output $ring_outputs
set_output_delay {*}$ring_reference -min 0.0 $ring_outputs

# North: scan chains 0 to 6 on core_clk, chain 7 on ring_clk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_reference -max $scan_input $core_scan_inputs
set_input_delay {*}$core_reference -min 0.0 $core_scan_inputs
set_input_delay {*}$ring_reference -max $scan_input [get_ports {scan_in[7]}]
set_input_delay {*}$ring_reference -min 0.0 [get_ports {scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_reference -max $scan_output $core_scan_outputs
set_output_delay {*}$core_reference -min 0.0 $core_scan_outputs
set_output_delay {*}$ring_reference -max $scan_output [get_ports {scan_out[7]}]
set_output_delay {*}$ring_reference -min 0.0 [get_ports {scan_out[7]}]

# North: asynchronous resets
set reset_inputs [get_ports {core_rst_n ring_rst_n}]

# Bound each reset input to one core_clk period of the mode; each mode's file gives the bound. They have
# no clock of their own, and every release is retimed by the reset synchronizers (in test mode the tester
# releases them), so a removal check would say nothing and is dropped.
set_false_path -hold -from $reset_inputs

# Crossings between core_clk and ring_clk
set crossing_bound 40.0

# Start the crossing bounds at the clocks, or at the clocks' registers in shift mode. A bound from every
# register of a clock also covers each enable path inside that clock, and synthesis then gates no register,
# so the layout and the functional mode start at the clocks, ports timed against the other clock included.
# Shift mode times scan_en against both clocks, which run together there, and leaves the ports out.
if {$crossing_starts eq "registers"} {
    set ring_start [all_registers -clock ring_clk]
    set core_start [all_registers -clock core_clk]
} else {
    set ring_start [get_clocks ring_clk]
    set core_start [get_clocks core_clk]
}

# Bound every path from ring_clk into core_clk to one ring period. Single bits cross into two-flop
# synchronizers. The configuration words are held stable by the handshake. config_crossing toggles the
# request one ring_clk cycle (40 ns) after it loads the words, and the core takes them three core_clk
# periods after the request reaches its synchronizer, so no sooner than 66 ns after the words leave. With a
# 40 ns bound every word has settled before the request even leaves.
set_max_delay -ignore_clock_latency $crossing_bound -from $ring_start -to [get_clocks core_clk]

# Drop the hold check between the clocks only where they have no phase relation. In shift mode the tester
# runs both from one waveform, so a capture clocks both sides of every crossing on the same edge and each
# path must hold against the skew between the trees.
if {!$clocks_in_phase} {
    set_false_path -hold -from $ring_start -to [get_clocks core_clk]
}

# Bound core_clk into ring_clk in the same way. status_crossing toggles its request one core_clk cycle
# after it captures the counters, and the ring side takes them three ring_clk periods after the request
# reaches its synchronizer, so no sooner than 128 ns after the capture.
set_max_delay -ignore_clock_latency $crossing_bound -from $core_start -to [get_clocks ring_clk]
if {!$clocks_in_phase} {
    set_false_path -hold -from $core_start -to [get_clocks ring_clk]
}

// Testbench compile list of the four-macro buffer: RTL with the kit cell and SRAM models
+define+FUNCTIONAL
rtl/four_macro/swath_deskew_pkg.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
rtl/bit_synchronizer.sv
rtl/reset_synchronizer.sv
rtl/clock_gate.sv
rtl/four_macro/sram_1024x64.sv
rtl/input_capture.sv
rtl/serial_divider.sv
rtl/encoder_tracker.sv
rtl/reciprocal_unit.sv
rtl/angle_normalizer.sv
rtl/address_loop.sv
rtl/sweep_control.sv
rtl/deskew_front.sv
rtl/sample_history.sv
rtl/interpolator_lane.sv
rtl/four_macro/swath_buffer.sv
rtl/bank_sequencer.sv
rtl/four_macro/line_reader.sv
rtl/output_queue.sv
rtl/four_macro/deskew_back.sv
rtl/revision_bit.sv
rtl/four_macro/register_file.sv
rtl/register_ring.sv
rtl/config_crossing.sv
rtl/status_crossing.sv
rtl/swath_deskew.sv

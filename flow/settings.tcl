# Layout flow settings

# Design and kit
set design swath_deskew
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_lef $kit_ref/sg13g2_sram/lef/$sram_master.lef
set macro_count 8
set macro_name_pattern {bank\[?(\d+)\]?.*pair\[?(\d+)\]?}
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]

# Time with the standard cell views that sign-off reads, the open flow platform's copies, whose tables
# differ from the kit's later release in libs.ref. The macro views are the kit's, because the platform's
# copy writes one capacitance limit as a quoted string that reads as zero.
set cell_lib_dir $flow_home/platforms/ihp-sg13g2/lib
set sram_lib_dir $kit_ref/sg13g2_sram/lib
set slow_libs [list $cell_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib $sram_lib_dir/${sram_master}_slow_1p08V_125C.lib]
set typical_libs [list $cell_lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib $sram_lib_dir/${sram_master}_typ_1p20V_25C.lib]
set fast_libs [list $cell_lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_lib_dir/${sram_master}_fast_1p32V_m55C.lib]
set corner_libs [dict create slow $slow_libs typical $typical_libs fast $fast_libs]
set cell_gds $kit_ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
set sram_gds $kit_ref/sg13g2_sram/gds/$sram_master.gds
set results $::env(PNR_RESULTS)
set threads [expr {[info exists ::env(PNR_THREADS)] ? $::env(PNR_THREADS) : 4}]

# Floorplan: target, regions and keep-outs in microns
set utilization_target 56.0
set column_gap 40.0
# Move the middle rows' west macros this far west, which widens the column gap beside the middle rows and
# leaves the east strip as it is
set middle_gap_widening 30.0
set planned_regions {west 230.0 east 45.0 channel_1 225.0 channel_2 225.0}
set least_regions {west 60.0 east 20.0 channel_1 80.0 channel_2 80.0}
set core_margin 7.56
set keepout_pin_side 7.56
set keepout_back_side 3.78
set keepout_ends 5.0
set back_to_back_gap 3.78

# Read the lane count from the design package, half the lanes to each channel
set package [open [file join $::env(PNR_RTL) swath_deskew_pkg.sv]]
regexp {LANES\s*=\s*(\d+)} [read $package] -> lanes
close $package
set lanes_per_channel [expr {$lanes / 2}]

# Floorplan: units by region, first match wins; a lane, row or pair number (or a capture
# register's bit, 64 to a pair) divided by the last field picks the channel
set unit_regions [subst -nocommands -nobackslashes {
    {^u_front\.g_row\[(\d+)\]}                          channel 4
    {^u_front\.u_control\.}                             channels 0
    {^u_back\.g_lane\[(\d+)\]}                          channel $lanes_per_channel
    {^u_back\.u_history\.g_row\[(\d+)\]}                channel 4
    {^u_back\.u_buffer\.g_bank\[\d+\]\.g_pair\[(\d+)\]} channel 2
    {^u_back\.u_buffer\.g_row\[(\d+)\]}                 channel 4
    {^u_back\.u_reader\.g_capture\[(\d+)\]}             channel 2
    {^u_back\.u_reader\.capture\[(\d+)\]}               channel 128
    {^u_back\.(u_reader|u_queue)\.}                     east    0
    {^u_back\.u_sequencer\.}                            west    0
    {^u_back\.}                                         channels 0
    {.}                                                 west    0
}]

# Rules
set signal_layers {Metal2 Metal5}
set clock_layers {Metal4 Metal5}
set supply_layer TopMetal1
set chip_layer TopMetal2
set reserved_layer Metal5
set reserved_every 3
set padding_sites 1
set padding_least_pins 5

# Pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4

# Grid in microns
set rail_layer Metal1
set strap_m4_width 1.8
set strap_m4_pitch 40.0
set strap_m5_slots 10
set strap_tm1_width 5.0
set strap_tm1_pitch 50.0

# Placement
set estimate_layers {Metal2 Metal3}
set held_under_pins {^u_back\.u_reader\.capture\[}
set placement_density 0.62

# Placement: row words of the units that serve both channels, held through the timing-driven placement
# beside their rows' channel at the west pins, as pattern, bits per row, group and the pattern of the
# unit's logic that feeds only them. The address loops only name their rows' channel.
set rows_per_channel 4
set row_words {
    {^u_front\.g_row(?:\[|_)(\d+)}                          1  ""      ""
    {^u_front\.u_capture\.(?:capture|column)_data\[(\d+)\]}   14 capture {^u_front\.u_capture\.}
}
set shared_front_registers {^u_front\.}
set held_logic_depth 5
set east_strip_density 30.0
set late_derate 1.05

# Scan
set scan_flop sg13g2_sdfrbpq_1
set scan_data_pin SCD
set scan_enable_pin SCE
set core_chains 7
set synchronizer_modules {bit_synchronizer reset_synchronizer}

# Clock tree
set clock_ports {core_clk ring_clk}
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_leaf_reach 150.0
set clock_max_skew 0.3
set clock_max_slew 0.25

# Clock gates. Every gate clocks one register word through one level of branch buffers of at most eight
# flops each, so a gate serves at most 64 flops at the kit's fanout of 8. Skew with derates is held at the
# tree stage to 0.5 ns, 0.1 ns inside the specification's 0.6 ns for routing.
set clock_gate_cell sg13g2_slgcp_1
set gate_branch_size 8
set gate_group_bits [expr {$gate_branch_size * $gate_branch_size}]
set gate_branch_buffer sg13g2_buf_4
set gate_reach 150.0
set gate_feed_buffer sg13g2_buf_4
set gate_feed_reach 150.0
set gate_feed_group 8
set gate_net_weight 8
# Gates whose flops kept their hold multiplexers: the sample history's, gated in release 1.0 already, and
# the row loops', whose exact loads stay inside behind an earlier gate enable
set rtl_gated_units {^u_back\.u_history\.|^u_front\.g_row_\d+_\.u_loop\.}
set tree_skew_limit 0.5

# Repair margins in ns. Setup is repaired ahead of the estimates' error before routing. Hold keeps 0.1 ns
# in hand at the fast corner for the chip's flat timing, which costs few buffers.
set hold_margin 0.1
set setup_margin 0.3
set route_setup_margin 0.1

# Slew and load margin of the routed ECO's repair, in percent. Routing the repaired nets moves the load of
# their neighbours by up to 3.5%, which left a flop 0.1% over its capacitance limit after a second round.
set eco_limit_margin 5

# Extraction rules of the kit, which the estimates follow after the tree
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Global route: capacity kept back on each layer, more on the layers of pin access
set route_adjustments {Metal2 0.3 Metal3 0.3 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 30

# Detailed route
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_threads 8

# Clock checks on the routed block
set clock_insertion_limit 2.7
set clock_skew_limit 0.6
# Hold the clock pins' slew at typical 5% under sign-off's 150 ps, because the flow's timing read 148.7 ps
# where sign-off read 155.8 ps at the same leaf
set clock_slew_limit 0.142

# Corner parasitics as sign-off takes them: one extraction with the kit's rules and its technology's cut
# resistances, with capacitance scaled to the corner and resistance left nominal
set corner_capacitance {slow 1.12 typical 1.0 fast 0.88}
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# Spare cells: the mix of every cluster, by role and cell, taken from the gates that the gated netlist uses
# most, with an AND and an OR that put a new term on a clock gate's enable in one cell of the right polarity.
# Clusters in the channels, beside the macro rows' data and mask pins, carry the extra delay cells.
set spare_mix {
    flop0 sg13g2_sdfrbpq_1   flop1 sg13g2_sdfrbpq_1
    inv0 sg13g2_inv_1        inv1 sg13g2_inv_1
    nand0 sg13g2_nand2_1     nand1 sg13g2_nand2_1
    nor0 sg13g2_nor2_1       nor1 sg13g2_nor2_1
    and sg13g2_and2_1        or sg13g2_or2_1
    aoi22 sg13g2_a22oi_1     oai21 sg13g2_o21ai_1     aoi21 sg13g2_a21oi_1
    xnor sg13g2_xnor2_1      xor sg13g2_xor2_1        mux sg13g2_mux2_1
    buffer sg13g2_buf_2
    delay0 sg13g2_dlygate4sd3_1 delay1 sg13g2_dlygate4sd3_1 delay2 sg13g2_dlygate4sd3_1
    diode0 sg13g2_antennanp  diode1 sg13g2_antennanp
    low sg13g2_tielo         high sg13g2_tiehi
}
set spare_macro_side_mix {
    delay3 sg13g2_dlygate4sd3_1 delay4 sg13g2_dlygate4sd3_1 delay5 sg13g2_dlygate4sd3_1
}
set spare_reach 150.0
set spare_prefix spare_
set spare_edge_margin 15.0
set spare_sample_step 10.0
set spare_cluster_width 30.0
# Lay the lattice for the full reach, since the reach is measured to a cluster's nearest cell, which lies
# closer than its site
set spare_reach_margin 0.0

# Read a derivative's own settings over these, where its build names a file of them
if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
    source $::env(PNR_SETTINGS)
}

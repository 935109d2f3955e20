# Four-macro derivative settings

# Swath buffer macros, two banks of one macro a lane
set sram_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set sram_lef $kit_ref/sg13g2_sram/lef/$sram_master.lef
set sram_gds $kit_ref/sg13g2_sram/gds/$sram_master.gds
set slow_libs [list $cell_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib $sram_lib_dir/${sram_master}_slow_1p08V_125C.lib]
set typical_libs [list $cell_lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib $sram_lib_dir/${sram_master}_typ_1p20V_25C.lib]
set fast_libs [list $cell_lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_lib_dir/${sram_master}_fast_1p32V_m55C.lib]
set corner_libs [dict create slow $slow_libs typical $typical_libs fast $fast_libs]
set macro_count 4
set macro_name_pattern {bank\[?(\d+)\]?.*lane\[?(\d+)\]?}

# Floorplan: two macro rows around one channel, in microns
set column_gap 40.0
set planned_regions {west 230.0 east 100.0 channel 560.0}
set least_regions {west 60.0 east 20.0 channel 160.0}
set rows_per_lane [expr {8 / $lanes}]

# Floorplan: units by region, first match wins. A lane's units, found by lane or row number (the number
# divided by the last field), go to its half of the channel. Sweep control and the front's own glue, which
# load both lanes' loops, go to a band at the channel's centre. Shared channel units go to the half where
# their first placement leaves them, and the read capture registers are fixed under their macro's pins.
set unit_regions [subst -nocommands -nobackslashes {
    {^u_front\.g_row(?:\[|_)(\d+)}                          lane    $rows_per_lane
    {^u_front\.u_control\.}                                 centre  0
    {^u_front\._}                                           centre  0
    {^u_back\.g_lane\[(\d+)\]}                              lane    1
    {^u_back\.u_history\.g_row\[(\d+)\]}                    lane    $rows_per_lane
    {^u_back\.u_buffer\.g_bank\[\d+\]\.g_lane\[(\d+)\]}     lane    1
    {^u_back\.u_buffer\.g_row\[(\d+)\]}                     lane    $rows_per_lane
    {^u_back\.u_reader\.capture\[}                          held    0
    {^u_back\.(u_reader|u_queue)\.}                         east    0
    {^u_back\.u_sequencer\.}                                channel 0
    {^u_back\.}                                             channel 0
    {.}                                                     west    0
}]

# Placement
set held_under_pins {^u_back\.u_reader\.capture\[}
set capture_rows 2

# Placement: width of the band that holds sweep control, a share of the channel's width
set control_band 0.16

# Clock tree: skew with derates at the tree stage. Routing added 0.03 to 0.06 ns to it at five placer
# seeds and moved single sinks by up to 0.16 ns, so the stage keeps 0.1 ns of the 0.6 ns for routing.
set tree_skew_limit 0.5

# Routed ECO: a far sink moves only to a leaf that clocks registers. A net that feeds clock gates
# arrives about 0.2 ns ahead of the leaves at slow, and one register moved onto it broke the skew budget.
set far_sink_leaves_only 1

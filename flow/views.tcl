# Hand-off views

source [file join [file dirname [info script]] settings.tcl]
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
file mkdir $views

# Read the final layout and one corner's libraries
# Each corner gets a session of its own, because a timing model written with several corners
# loaded takes the slow corner's clock-to-output for every corner.
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_db $results/$::env(VIEW_STAGE).odb
read_liberty $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $corner_names $corner].lib
read_liberty $kit_ref/sg13g2_sram/lib/${sram_master}_[dict get $sram_corner_names $corner].lib

# Time the functional mode on the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# Drop the clock ports' driving cell from the model
# A timing model counts the clock port's driver into every arc, which the chip's own tree replaces.
set_input_transition 0.0 [get_ports {core_clk ring_clk}]

# Extract and write the parasitics
extract_parasitics -ext_model_file $::env(VIEW_RCX_RULES)
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

# Write the timing model
write_timing_model $views/${design}_$corner.lib
puts "views: wrote $views/${design}_$corner.lib and .spef"

# Write the abstract, netlist and constraints once, with the slow corner
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_verilog -remove_cells $fill_cells $views/$design.v
    write_sdc $views/$design.sdc
    puts "views: wrote $views/$design.lef, .v and .sdc"
}

# Global placement

source [file join [file dirname [info script]] load.tcl]
open_stage 5_grid
apply_rules
set block [ord::get_db_block]

set_wire_estimates

# Measure utilization as standard-cell area over the core area that the macros leave free
proc utilization {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set macro_area 0.0
    set cell_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set area [master_area [$inst getMaster]]
        if {[[$inst getMaster] isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set percent [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
    puts [format "utilization %.1f%%: %d cells of %.0f um2 in %.0f um2 of core less %.0f um2 of macros" \
        $percent $cells $cell_area $core_area $macro_area]
    return $percent
}

# Keep the scan netlist's figure, which the floorplan was sized for, before placement repairs it
odb::dbDoubleProperty_create $block scan_netlist_utilization [utilization]

global_placement -timing_driven -density $placement_density

# Join the supply pins of cells that placement added, and legalize so that stitching sees final places
global_connect
detailed_placement
check_placement
utilization

save_stage 6_place

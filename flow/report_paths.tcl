# Worst endpoints of a routed stage, with the largest cell and wire delay on each path

source [file join [file dirname [info script]] load.tcl]

set stage [expr {[info exists ::env(PNR_CHECK_STAGE)] ? $::env(PNR_CHECK_STAGE) : "12_eco"}]
set corner $::env(REPORT_CORNER)
set check $::env(REPORT_CHECK)
read_db [stage_file $stage odb]
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
set ::clock_tree_built 1
read_constraints

# Read the given parasitics, or extract the corner's own
if {[info exists ::env(REPORT_SPEF)]} {
    read_spef $::env(REPORT_SPEF)
    puts "parasitics from $::env(REPORT_SPEF)"
} else {
    extract_corners $corner
}

# Split each path into cell arcs and wires, and keep the largest of each. The launch arc of a register or
# macro, from its clock pin to the startpoint, counts as a cell arc.
proc path_row {path} {
    set cell_delay 0.0
    set cell_name ""
    set start [$path startpoint]
    if {![$start is_top_level_port]} {
        set property [expr {$::delay_type eq "min" ? "arrival_min_rise" : "arrival_max_rise"}]
        foreach pin [get_pins -of_objects [$start instance]] {
            if {[get_property $pin is_register_clock]} {
                set launch [expr {[[lindex [$path points] 0] arrival] * 1e9 - [get_property $pin $property]}]
                if {$launch > $cell_delay} {
                    set cell_delay $launch
                    set cell_name "[get_full_name [$start instance]] ([get_property [$start instance] ref_name])"
                }
            }
        }
    }
    set wire_delay 0.0
    set wire_name ""
    set previous ""
    foreach point [$path points] {
        set pin [$point pin]
        set arrival [$point arrival]
        if {$previous ne ""} {
            lassign $previous previous_pin previous_arrival
            set delay [expr {($arrival - $previous_arrival) * 1e9}]
            set same_instance [expr {![$pin is_top_level_port] && ![$previous_pin is_top_level_port] && \
                [get_full_name [$pin instance]] eq [get_full_name [$previous_pin instance]]}]
            if {$same_instance} {
                if {$delay > $cell_delay} {
                    set cell_delay $delay
                    set cell_name "[get_full_name [$pin instance]] ([get_property [$pin instance] ref_name])"
                }
            } elseif {$delay > $wire_delay} {
                set wire_delay $delay
                set wire_name [get_full_name $pin]
            }
        }
        set previous [list $pin $arrival]
    }
    return [list $cell_delay $cell_name $wire_delay $wire_name]
}

# Report the worst endpoints of every group
set delay_type [expr {$check eq "hold" ? "min" : "max"}]
set paths [find_timing_paths -path_delay $delay_type -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
puts "worst $check endpoints at the $corner corner"
set count 0
foreach path $paths {
    if {[incr count] > 10} {
        break
    }
    set start [get_full_name [$path startpoint]]
    set end [get_full_name [$path endpoint]]
    lassign [path_row $path] cell_delay cell_name wire_delay wire_name
    puts [format "path %d | %s | %s | %s | %.3f | %.3f %s | %.3f %s" $count $start $end [$path path_group] \
        [expr {[$path slack] * 1e9}] $cell_delay $cell_name $wire_delay $wire_name]
}

# Report the worst path into a clock gate's enable, which is timed to the gate's earlier clock
set gate_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate_cell} {
        lappend gate_pins [get_pins "[$inst getName]/GATE"]
    }
}
if {[llength $gate_pins]} {
    set path [lindex [find_timing_paths -path_delay $delay_type -to $gate_pins -group_path_count 1 -sort_by_slack] 0]
    lassign [path_row $path] cell_delay cell_name wire_delay wire_name
    puts [format "gate path | %s | %s | %s | %.3f | %.3f %s | %.3f %s | %d gates" [get_full_name [$path startpoint]] \
        [get_full_name [$path endpoint]] [$path path_group] [expr {[$path slack] * 1e9}] $cell_delay $cell_name \
        $wire_delay $wire_name [llength $gate_pins]]
}

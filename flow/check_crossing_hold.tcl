# Hold between the clocks in shift mode

source [file join [file dirname [info script]] load.tcl]

set stage [expr {[info exists ::env(PNR_CHECK_STAGE)] ? $::env(PNR_CHECK_STAGE) : "12_eco"}]
set corner $::env(CROSSING_CORNER)
puts "checking hold between the clocks of $stage with $::env(PNR_SDC) at the $corner corner"
read_db [stage_file $stage odb]
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
set ::clock_tree_built 1
read_constraints
if {[info exists ::env(PNR_CHECK_EDIT)]} {
    puts "editing the constraints with $::env(PNR_CHECK_EDIT) before the check"
    source $::env(PNR_CHECK_EDIT)
}
extract_corners $corner

# Find the synchronizers' first stages
set block [ord::get_db_block]
set flops [flop_cells]
set registers {}
foreach inst [$block getInsts] {
    if {[dict exists $flops [[$inst getMaster] getName]]} {
        lappend registers $inst
    }
}
set misses 0
set crossing_stages 0
set clocks {core_clk ring_clk}

# Each first stage fed from the other clock must have a hold check from that clock's registers
foreach inst [first_stages $registers] {
    set name [$inst getName]
    set data [get_pins "$name/D"]
    foreach from $clocks {
        set setup [find_timing_paths -path_delay max -from [all_registers -clock $from] -to $data]
        if {![llength $setup]} {
            continue
        }
        set own [get_name [lindex [get_property [get_pins "$name/[dict get $flops [[$inst getMaster] getName]]"] clocks] 0]]
        if {$own eq $from} {
            continue
        }
        incr crossing_stages
        set hold [find_timing_paths -path_delay min -from [all_registers -clock $from] -to $data]
        if {![llength $hold]} {
            puts "MISS: $name: no hold check from $from into $own"
            incr misses
        } else {
            puts [format "first stage %s: hold from %s into %s %.3f ns" $name $from $own [expr {[[lindex $hold 0] slack] * 1e9}]]
        }
    }
}
if {!$crossing_stages} {
    fail "no first stage of a synchronizer is fed from the other clock"
}

# Every path between the clocks must meet hold
foreach {from to} {ring_clk core_clk core_clk ring_clk} {
    set paths [find_timing_paths -path_delay min -from [all_registers -clock $from] -to [all_registers -clock $to] \
        -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    set negative 0
    foreach path $paths {
        if {[$path slack] < 0} {
            incr negative
        }
    }
    if {![llength $paths]} {
        puts "MISS: no hold check from $from into $to"
        incr misses
        continue
    }
    set worst [lindex $paths 0]
    puts [format "%s into %s: %d endpoints timed for hold, worst %.3f ns (%s to %s)" $from $to [llength $paths] \
        [expr {[$worst slack] * 1e9}] [get_full_name [$worst startpoint]] [get_full_name [$worst endpoint]]]
    if {$negative} {
        puts "MISS: $from into $to: $negative endpoints miss hold"
        incr misses
    }
}

if {$misses} {
    fail "$misses misses of hold between the clocks at the $corner corner"
}
puts "PASS: hold between the clocks is timed at $crossing_stages first stages and met at the $corner corner"

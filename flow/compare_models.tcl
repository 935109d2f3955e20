# Port timing of a hand-off timing model

set model $::env(COMPARE_MODEL)
set work $::env(COMPARE_WORK)
puts "model ports: $model in a small top"

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

set libraries [file join $work signoff_libraries.txt]
foreach file [list $model $libraries [file join $work model_top.sdc]] {
    if {![file exists $file]} {
        fail "$file is missing"
    }
}

# Read the corner's libraries and the model
set channel [open $libraries]
foreach lib [split [string trim [read $channel]] "\n"] {
    read_liberty $lib
}
close $channel
read_liberty $model
set cells [get_lib_cells -quiet */swath_deskew]
if {[llength $cells] != 1} {
    fail "$model holds [llength $cells] cells named swath_deskew, not 1"
}

# Write a top around the model
set buses {}
foreach pin [get_lib_pins -of_objects $cells] {
    set name [get_property $pin name]
    set direction [get_property $pin direction]
    if {$direction ni {input output}} {
        continue
    }
    set width 0
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> name bit]} {
        set width [expr {$bit + 1}]
    }
    if {![dict exists $buses $name] || [lindex [dict get $buses $name] 1] < $width} {
        dict set buses $name [list $direction $width]
    }
}
set declarations {}
set connections {}
dict for {name shape} $buses {
    lassign $shape direction width
    set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
    lappend declarations "    $direction $range$name;"
    lappend connections ".$name\($name\)"
}
set top [file join $work model_top.v]
set channel [open $top w]
puts $channel "module model_top ([join [dict keys $buses] {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "    swath_deskew u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $top
link_design model_top
puts "model ports: top with [dict size $buses] ports and buses"

# Read sign-off's constraints for the top
read_sdc [file join $work model_top.sdc]

# Report each port's worst paths
set table [open [file join $work model_ports.tsv] w]
puts $table [join {port direction side slack other_end} \t]
set count 0
foreach port [concat [all_inputs] [all_outputs]] {
    set direction [get_property $port direction]
    set from [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
        set path [lindex [find_timing_paths $from $port -path_delay $side -sort_by_slack] 0]
        if {[llength $path]} {
            puts $table [join [list [get_full_name $port] $direction $side [format %.6f [get_property $path slack]] model] \t]
        } else {
            puts $table [join [list [get_full_name $port] $direction $side none -] \t]
        }
    }
    incr count
}
close $table
puts "model ports: $count ports reported in [file join $work model_ports.tsv]"

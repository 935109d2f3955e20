# Port timing of the signed-off layout

set signoff $::env(COMPARE_SIGNOFF)
set mode $::env(COMPARE_MODE)
set corner $::env(COMPARE_CORNER)
set work $::env(COMPARE_WORK)
set timing [file join $signoff timing $mode $corner]
file mkdir $work
puts "sign-off ports: $mode mode at $corner, from $timing"

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

# Find sign-off's inputs in its session script
set script [file join $timing sta.tcl]
if {![file exists $script]} {
    fail "no sign-off timing session for $mode at $corner in $signoff"
}
set reader [interp create -safe]
set channel [open $script]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^set ::so::(odb|libs|spef) } $line]} {
        $reader eval [string map {::so:: ""} $line]
    }
}
close $channel
foreach name {odb libs spef} {
    if {![$reader eval [list info exists $name]]} {
        fail "$script does not name the session's $name"
    }
    set input($name) [$reader eval [list set $name]]
}
interp delete $reader
puts "sign-off ports: layout $input(odb), parasitics $input(spef)"

# Read them as sign-off does
set channel [open [file join $work signoff_libraries.txt] w]
foreach lib $input(libs) {
    read_liberty $lib
    puts $channel $lib
}
close $channel
read_db $input(odb)
read_spef $input(spef)

# Collect the clock ports and port budgets
# The constraints as sign-off resolved them name its own reference registers.
set effective [file join $timing effective.sdc]
set channel [open $effective]
set lines [split [read $channel] "\n"]
close $channel
set clock_ports {}
set budgets {}
set references {}
foreach line $lines {
    if {[regexp {^create_clock .*\[get_ports \{(\S+)\}\]$} $line -> port]} {
        lappend clock_ports $port
    }
    if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)\[get_ports \{(\S+)\}\]$} $line \
            -> direction value clock options port]} {
        set side [expr {[string match *-min* $options] ? "min" : "max"}]
        set reference ""
        regexp {\-reference_pin \[get_pins \{(\S+)\}\]} $options -> reference
        lappend budgets [list $direction $port $clock $side $value $reference]
        if {$reference ne ""} {
            dict set references $reference $clock
        }
    }
}
if {![llength $budgets]} {
    fail "no port budgets in $effective"
}
puts "sign-off ports: [llength $budgets] port budgets, [dict size $references] reference registers,\
    clock ports $clock_ports"

# Split off the driving cells of the clock ports
set undriven {}
set drivers {}
foreach line $lines {
    if {[regexp {^set_driving_cell .*\[get_ports \{(\S+)\}\]$} $line -> port] && $port in $clock_ports} {
        lappend drivers $line
    } else {
        lappend undriven $line
    }
}
if {[llength $drivers] != [llength $clock_ports]} {
    fail "found [llength $drivers] driving cells on the clock ports $clock_ports, not [llength $clock_ports]"
}
set undriven_sdc [file join $work effective_undriven.sdc]
set channel [open $undriven_sdc w]
puts $channel [join $undriven "\n"]
close $channel

# Measure the reference registers without those drivers
# A model counts the clock from its own pin, so its budgets must count from an arrival without the port's
# driver. Sign-off writes its constraints with capacitance in femtofarads.
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $undriven_sdc
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $input(spef)
report_worst_slack -max
set arrivals {}
dict for {reference clock} $references {
    set pin [get_pins $reference]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {!(abs($early) < 1e3 && abs($late) < 1e3)} {
        fail "no clock arrival at the reference register $reference"
    }
    dict set arrivals $reference [list $early $late]
    puts [format "sign-off ports: reference %s of %s at %.4f to %.4f ns without the port's driver" \
        $reference $clock $early $late]
}

# Put the drivers back, as sign-off timed them
set channel [open [file join $work clock_drivers.sdc] w]
puts $channel [join $drivers "\n"]
close $channel
read_sdc [file join $work clock_drivers.sdc]
read_spef $input(spef)

# Measure what the drivers add at each reference register
report_worst_slack -max
set driver_delays {}
dict for {reference clock} $references {
    set pin [get_pins $reference]
    lassign [dict get $arrivals $reference] early late
    set early [expr {[get_property $pin arrival_min_rise] - $early}]
    set late [expr {[get_property $pin arrival_max_rise] - $late}]
    dict set driver_delays $clock [list $early $late]
    puts [format "sign-off ports: the driver of %s adds %.4f to %.4f ns" $clock $early $late]
}

# Report each port's worst paths
set table [open [file join $work signoff_ports.tsv] w]
puts $table [join {port direction side slack other_end} \t]
set ports [lsort -unique [lmap budget $budgets {list [lindex $budget 0] [lindex $budget 1]}]]
foreach entry $ports {
    lassign $entry direction port
    foreach side {max min} {
        set from [expr {$direction eq "input" ? "-from" : "-to"}]
        set path [lindex [find_timing_paths $from [get_ports $port] -path_delay $side -sort_by_slack] 0]
        if {[llength $path]} {
            set other [expr {$direction eq "input" ? [get_property $path endpoint] : [get_property $path startpoint]}]
            puts $table [join [list $port $direction $side [format %.6f [get_property $path slack]] [get_full_name $other]] \t]
        } else {
            puts $table [join [list $port $direction $side none -] \t]
        }
    }
}
close $table
puts "sign-off ports: [llength $ports] ports reported"

# Write the budgets for a top that holds the block's timing model. Sign-off counts a budget's setup side
# from the reference register's late arrival and its hold side from the early one, on outputs too. Each
# clock gets its driver's delay as source latency, which matters between the two clocks, as on scan_en in
# shift. The top captures an output on the other side of that latency than sign-off, so the output budgets
# take the driver's spread. The derates stay, as in the chip's own constraints, where they scale the model's
# delay arcs but not its setup and hold checks.
set top [open [file join $work model_top.sdc] w]
foreach line $lines {
    if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_timing_derate) } $line]} {
        puts $top $line
        if {[regexp {^create_clock -name (\S+) } $line -> clock] && [dict exists $driver_delays $clock]} {
            lassign [dict get $driver_delays $clock] early late
            puts $top [format "set_clock_latency -source -early %.6f \[get_clocks {%s}\]" $early $clock]
            puts $top [format "set_clock_latency -source -late %.6f \[get_clocks {%s}\]" $late $clock]
        }
    } elseif {[regexp {^set_case_analysis .*\[get_ports } $line]} {
        puts $top $line
    } elseif {[regexp {^set_driving_cell .*\[get_ports \{(\S+)\}\]$} $line -> port] && $port ni $clock_ports} {
        puts $top $line
    } elseif {[regexp {^set_load -pin_load (\S+) (.*)$} $line -> femtofarads ports]} {
        puts $top "set_load -pin_load [format %.6f [expr {$femtofarads / 1000.0}]] $ports"
    }
}
foreach budget $budgets {
    lassign $budget direction port clock side value reference
    set shift 0.0
    if {$reference ne ""} {
        lassign [dict get $arrivals $reference] early late
        set shift [expr {$side eq "max" ? $late : $early}]
    }
    if {$direction eq "output" && [dict exists $driver_delays $clock]} {
        lassign [dict get $driver_delays $clock] early late
        set shift [expr {$side eq "max" ? $shift + $late - $early : $shift + $early - $late}]
    }
    set delay [expr {$direction eq "input" ? $value + $shift : $value - $shift}]
    puts $top [format "set_%s_delay %.6f -clock \[get_clocks {%s}\] -%s -add_delay \[get_ports {%s}\]" \
        $direction $delay $clock $side $port]
}
close $top
puts "sign-off ports: wrote [file join $work signoff_ports.tsv] and [file join $work model_top.sdc]"

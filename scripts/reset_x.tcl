# Four-state reset check

# Read the options
set options [dict create design "" models "" out "" patch "" seed 1]
while {[llength $argv] && [lindex $argv 0] ne "--"} {
    set argv [lassign $argv name value]
    set name [string range $name 1 end]
    if {![dict exists $options $name]} {
        puts stderr "reset x: unknown option -$name"
        exit 2
    }
    dict set options $name $value
}
set simulator [lrange $argv 1 end]
dict with options {}
if {![llength $design] || $out eq "" || ![llength $simulator]} {
    puts stderr "usage: reset_x.tcl -design FILES -models FILES -out DIR \[-patch CASE\] -- SIMULATOR..."
    exit 2
}
file delete -force $out
file mkdir $out

# Apply a failing case to a copy of the sources
if {$patch ne ""} {
    set copy [file join $out sources]
    set copied {}
    foreach source $design {
        set target [file join $copy $source]
        file mkdir [file dirname $target]
        file copy $source $target
        lappend copied $target
    }
    puts "reset x: applying $patch to a copy of the sources"
    if {[catch {exec patch -p1 -d $copy -i [file normalize $patch] 2>@1} result]} {
        puts $result
        puts "reset x: FAIL, the patch does not apply"
        exit 1
    }
    puts $result
    set design $copied
}

# Simulate from all X
set compile_list [file join $out reset_x.f]
set testbench [file normalize [file join [file dirname [info script]] .. tests reset_x_tb.sv]]
set channel [open $compile_list w]
puts $channel "+define+FUNCTIONAL"
puts $channel [join [concat $models [lmap source $design {file normalize $source}] [list $testbench]] "\n"]
close $channel
set log [file join $out reset_x.log]
puts "reset x: simulating [llength $design] design files, log in $log"
set command [concat $simulator [list -f $compile_list --top reset_x_tb --seed $seed]]
set status [catch {exec -ignorestderr {*}$command | tee $log >@ stdout 2>@1} result]
set channel [open $log]
set passed [regexp -line {^reset x: every control output known in \d+ checks$} [read $channel]]
close $channel

if {$status || !$passed} {
    puts "reset x: FAIL"
    exit 1
}
puts "reset x: PASS"

# Sign-offs side by side

# Read the options
array set option {-cores 0-14 -slot 3 -slots "" -margin-gib 3 -profile-gib {signoff {50 0 17} step {20 0 3}}
    -jobs "" -record "" -record-only 0 -record-edit "" -samples "" -plan-only 0 -plan-free-gib ""}
array set option $argv

proc say {message} {
    puts "side by side: [clock format [clock seconds] -format %H:%M:%S -gmt 1] $message"
    flush stdout
}

# Split the cores into slots
set cores {}
foreach range [split $option(-cores) ,] {
    lassign [split $range -] first last
    if {$last eq ""} {
        set last $first
    }
    for {set core $first} {$core <= $last} {incr core} {
        lappend cores $core
    }
}
set slots {}
for {set index 0} {$index + $option(-slot) <= [llength $cores]} {incr index $option(-slot)} {
    set slot [lrange $cores $index [expr {$index + $option(-slot) - 1}]]
    lappend slots "[lindex $slot 0]-[lindex $slot end]"
}
if {$option(-slots) eq ""} {
    set option(-slots) [llength $slots]
}
if {[llength $slots] < $option(-slots) || $option(-slots) < 1} {
    say "FAIL: $option(-slots) slots of $option(-slot) cores do not fit in cores $option(-cores)"
    exit 1
}
set slots [lrange $slots 0 [expr {$option(-slots) - 1}]]
if {!$option(-record-only)} {
    say "[llength $slots] slots of $option(-slot) cores: [join $slots {, }]"
}

# Read the jobs, a Tcl list a line: name, the jobs it waits for, kind, log and command. A job whose kind
# begins with signoff passes only on SIGNOFF PASS, any other on exit 0.
set channel [open $option(-jobs)]
set order {}
while {[gets $channel line] >= 0} {
    if {[string trim $line] eq ""} {
        continue
    }
    lassign $line name after kind log command
    lappend order $name
    set job($name,after) $after
    set job($name,kind) $kind
    set job($name,log) $log
    set job($name,command) $command
    set job($name,state) waiting
    set job($name,peak) 0
    set job($name,now) 0
}
close $channel
foreach name $order {
    foreach before $job($name,after) {
        if {$before ni $order} {
            say "FAIL: $name waits for $before, which is not a job"
            exit 1
        }
    }
}

# Read free memory and the resident size of a process tree, in KiB
proc available_kib {} {
    set channel [open /proc/meminfo]
    set text [read $channel]
    close $channel
    regexp -line {^MemAvailable:\s+(\d+)} $text -> kib
    return $kib
}

proc tree_kib {root} {
    set children {}
    set sizes {}
    foreach folder [glob -nocomplain -directory /proc {[0-9]*}] {
        set pid [file tail $folder]
        if {[catch {
            set channel [open $folder/stat]
            set stat [read $channel]
            close $channel
            set channel [open $folder/status]
            set status [read $channel]
            close $channel
        }]} {
            continue
        }
        set parent [lindex [string range $stat [expr {[string last ")" $stat] + 2}] end] 1]
        dict lappend children $parent $pid
        dict set sizes $pid [expr {[regexp -line {^VmRSS:\s+(\d+)} $status -> kib] ? $kib : 0}]
    }
    set total 0
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending pid]
        if {[dict exists $sizes $pid]} {
            incr total [dict get $sizes $pid]
        }
        if {[dict exists $children $pid]} {
            lappend pending {*}[dict get $children $pid]
        }
    }
    return $total
}

proc gib {kib} {
    return [format %.1f [expr {$kib / 1048576.0}]]
}

# Planned memory of a job of a kind, in KiB, at a minute of its run: {length minute GiB minute GiB ...},
# its planned length in minutes and then the memory it holds from each minute on. A running job is taken to
# run to its planned length, or ten minutes more once it has passed that.
proc profile {kind} {
    global option
    if {![dict exists $option(-profile-gib) $kind] || [llength [dict get $option(-profile-gib) $kind]] % 2 != 1
        || [llength [dict get $option(-profile-gib) $kind]] < 3} {
        say "FAIL: no planned memory for jobs of kind $kind (-profile-gib $option(-profile-gib))"
        exit 1
    }
    return [dict get $option(-profile-gib) $kind]
}

proc planned_kib {kind minute} {
    set gib 0
    foreach {from size} [lrange [profile $kind] 1 end] {
        if {$minute >= $from} {
            set gib $size
        }
    }
    return [expr {wide($gib * 1048576)}]
}

proc planned_peak_kib {kind} {
    set gib 0
    foreach {from size} [lrange [profile $kind] 1 end] {
        set gib [expr {max($gib, $size)}]
    }
    return [expr {wide($gib * 1048576)}]
}

proc planned_end {kind elapsed} {
    return [expr {max([lindex [profile $kind] 0], $elapsed + 10)}]
}

# Highest planned use, in KiB, of the running jobs ({kind elapsed now} each) and a new job of a kind over
# the new job's run. A running job never counts below what it holds now.
proc planned_total_kib {running kind} {
    set worst 0
    for {set minute 0} {$minute <= [lindex [profile $kind] 0]} {incr minute} {
        set total [planned_kib $kind $minute]
        foreach entry $running {
            lassign $entry other elapsed now
            set at [expr {$elapsed + $minute}]
            if {$at <= [planned_end $other $elapsed]} {
                incr total [expr {max([planned_kib $other $at], $now)}]
            }
        }
        set worst [expr {max($worst, $total)}]
    }
    return $worst
}

# Judge a finished job from its exit status and, for a sign-off, its verdict line
proc verdict {name} {
    global job
    set status $job($name,status)
    if {![string match signoff* $job($name,kind)]} {
        return [expr {$status == 0 ? "pass" : "FAIL (exit $status)"}]
    }
    set last ""
    if {![catch {open $job($name,log)} channel]} {
        foreach line [split [read $channel] "\n"] {
            if {[string match "SIGNOFF *" $line]} {
                set last $line
            }
        }
        close $channel
    }
    if {$last eq ""} {
        return "FAIL (exit $status, no verdict)"
    }
    return [lrange $last 0 1]
}

# Check that the figures of every run that records stand in the record table. The runs of one checkout
# all write that one file, and a row that a later writer drops or overwrites would otherwise pass
# unseen. A run's log gives the figures that it wrote, to five digits.
set number {^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$}

proc check_record {} {
    global option job order
    set misses 0

    # Read the figures that each recording run wrote
    set recorded {}
    foreach name $order {
        if {[lsearch -exact $job($name,command) --record] < 0} {
            continue
        }
        set text ""
        if {![catch {open $job($name,log)} channel]} {
            set text [read $channel]
            close $channel
        }
        set written [regexp -line {^signoff \S+: (\S+) \(} $text -> configuration]
        set written [expr {$written && [regexp -line {(\d+) figures were written to} $text -> count]}]
        set written [expr {$written && [regexp -line {^figures: (.*)$} $text -> pairs]}]
        if {!$written} {
            say "MISS: $name recorded no figures, log $job($name,log)"
            incr misses
            continue
        }
        set figures {}
        foreach pair $pairs {
            lassign [split $pair =] figure value
            dict set figures $figure $value
        }
        set numbers [lmap value [dict values $figures] {regexp $::number $value}]
        if {0 in $numbers} {
            say "MISS: $name wrote a figure that is not a number: $pairs"
            incr misses
            continue
        }
        if {[dict size $figures] != $count} {
            say "MISS: $name wrote $count figures, but its log lists [dict size $figures]"
            incr misses
            continue
        }
        lappend recorded $configuration
        set wrote($configuration) $figures
    }

    # Read the table
    if {[catch {open $option(-record)} channel]} {
        say "MISS: the record table $option(-record) cannot be read"
        return [incr misses]
    }
    gets $channel
    set rows {}
    while {[gets $channel line] >= 0} {
        set row [split $line ,]
        if {[llength $row] != 3 || ![regexp $::number [lindex $row 2]]} {
            say "MISS: unread line in $option(-record): $line"
            incr misses
            continue
        }
        lappend rows $row
    }
    close $channel
    if {$option(-record-edit) ne ""} {
        say "record: table edited by $option(-record-edit)"
        source $option(-record-edit)
    }
    foreach row $rows {
        lassign $row configuration figure value
        set table($configuration,$figure) $value
    }

    # Compare each written figure with its row
    foreach configuration $recorded {
        set found 0
        dict for {figure value} $wrote($configuration) {
            if {![info exists table($configuration,$figure)]} {
                say "MISS: $configuration: $option(-record) has no row for $figure"
                incr misses
                continue
            }
            set kept $table($configuration,$figure)
            if {abs($kept - $value) > 1e-4 * max(abs($kept), abs($value))} {
                say "MISS: $configuration: $figure is $kept in $option(-record), but the run wrote $value"
                incr misses
                continue
            }
            incr found
        }
        say "record: $configuration, $found of [dict size $wrote($configuration)] figures in $option(-record)"
    }
    if {![llength $recorded]} {
        say "record: no run recorded its figures"
    }
    return $misses
}

if {$option(-record-only)} {
    set misses [check_record]
    if {$misses} {
        say "FAIL: $misses misses between the recording runs and $option(-record)"
        exit 1
    }
    exit 0
}

# Every kind of job needs a planned memory
foreach name $order {
    profile $job($name,kind)
}
set profiles [join [lmap {kind plan} $option(-profile-gib) {
    string cat "$kind [lindex $plan 0] min, [join [lmap {from size} [lrange $plan 1 end] {string cat "$size GiB from minute $from"}] {, }]"
}] {; }]

# Plan the run on paper: each job takes its planned length and memory, and starts as the runner would
# start it, from the free memory now
if {$option(-plan-only)} {
    set capacity [expr {$option(-plan-free-gib) eq "" ? [available_kib] : wide($option(-plan-free-gib) * 1048576)}]
    set free_slots [llength $slots]
    set minute 0
    foreach name $order {
        set job($name,state) waiting
    }
    set planned_peak 0
    while {[llength [lmap name $order {expr {$job($name,state) ne "passed" ? $name : [continue]}}]]} {
        foreach name $order {
            if {$job($name,state) eq "running" && $minute - $job($name,begin) >= [lindex [profile $job($name,kind)] 0]} {
                set job($name,state) passed
                incr free_slots
            }
        }
        foreach name $order {
            if {$job($name,state) ne "waiting" || !$free_slots} {
                continue
            }
            if {[llength [lmap before $job($name,after) {expr {$job($before,state) ne "passed" ? $before : [continue]}}]]} {
                continue
            }
            set running [lmap other $order {expr {$job($other,state) eq "running" ?
                [list $job($other,kind) [expr {$minute - $job($other,begin)}] 0] : [continue]}}]
            set total [planned_total_kib $running $job($name,kind)]
            if {$total + wide($option(-margin-gib) * 1048576) > $capacity} {
                break
            }
            set planned_peak [expr {max($planned_peak, $total)}]
            set job($name,state) running
            set job($name,begin) $minute
            incr free_slots -1
            puts [format "  plan: %-22s starts at %3d min" $name $minute]
        }
        incr minute
        if {$minute > 24 * 60} {
            say "FAIL: the plan does not end within a day"
            exit 1
        }
    }
    say "plan: [llength $order] jobs end after [expr {$minute - 1}] min, at most [gib $planned_peak] GiB planned, [gib $capacity] GiB free now; $profiles; margin $option(-margin-gib) GiB"
    exit 0
}

# Start waiting jobs in order while slots and memory allow, and collect finished ones
set free $slots
set peak_total 0
set lowest_available [available_kib]
set last_sample 0
set samples ""
if {$option(-samples) ne ""} {
    set samples [open $option(-samples) w]
    puts $samples "time job minute kib"
}
say "planned memory: $profiles; margin $option(-margin-gib) GiB; [gib [available_kib]] GiB free"
while 1 {
    set running [lmap name $order {expr {$job($name,state) eq "running" ? $name : [continue]}}]
    foreach name $running {
        if {[file exists $job($name,status_file)]} {
            set channel [open $job($name,status_file)]
            set job($name,status) [string trim [read $channel]]
            close $channel
            file delete $job($name,status_file)
            set job($name,minutes) [expr {([clock seconds] - $job($name,start)) / 60}]
            set job($name,verdict) [verdict $name]
            set job($name,state) [expr {$job($name,verdict) in {pass "SIGNOFF PASS"} ? "passed" : "failed"}]
            lappend free $job($name,slot)
            say "$name: $job($name,verdict) after $job($name,minutes) min, at most [gib $job($name,peak)] GiB, log $job($name,log)"
        }
    }

    # Skip a job whose predecessor failed
    foreach name $order {
        if {$job($name,state) ne "waiting"} {
            continue
        }
        foreach before $job($name,after) {
            if {$job($before,state) in {failed skipped}} {
                set job($name,state) skipped
                set job($name,verdict) "not run: $before failed"
                say "$name: $job($name,verdict)"
                break
            }
        }
    }

    foreach name $order {
        if {$job($name,state) ne "waiting" || ![llength $free]} {
            continue
        }
        set ready 1
        foreach before $job($name,after) {
            if {$job($before,state) ne "passed"} {
                set ready 0
            }
        }
        if {!$ready} {
            continue
        }
        set running [lmap other $order {expr {$job($other,state) eq "running" ? $other : [continue]}}]
        foreach other $running {
            set job($other,now) [tree_kib $job($other,pid)]
            set job($other,peak) [expr {max($job($other,peak), $job($other,now))}]
        }
        set available [available_kib]
        set held 0
        set entries {}
        foreach other $running {
            incr held $job($other,now)
            lappend entries [list $job($other,kind) [expr {([clock seconds] - $job($other,start)) / 60}] $job($other,now)]
        }
        set total [planned_total_kib $entries $job($name,kind)]
        set capacity [expr {$available + $held - wide($option(-margin-gib) * 1048576)}]
        if {$total > $capacity} {
            if {![info exists job($name,held)]} {
                set job($name,held) 1
                say "$name: held, the running jobs and it would reach [gib $total] GiB by plan, above the [gib $capacity] GiB that free memory and what they hold leave beside the margin"
            }
            break
        }
        set free [lassign $free slot]
        set job($name,slot) $slot
        set job($name,start) [clock seconds]
        set job($name,status_file) $job($name,log).status
        file mkdir [file dirname $job($name,log)]
        file delete -force $job($name,status_file)
        set env(SLOT_CORES) $slot
        set env(SLOT_THREADS) $option(-slot)
        set script "($job($name,command)) > $job($name,log) 2>&1; echo \$? > $job($name,status_file)"
        set job($name,pid) [exec taskset -c $slot sh -c $script &]
        set job($name,state) running
        set job($name,now) 0
        say "$name: started on cores $slot, [gib $available] GiB free, [gib $total] GiB planned at most, log $job($name,log)"
    }

    # Sample memory every 20 seconds
    set running [lmap name $order {expr {$job($name,state) eq "running" ? $name : [continue]}}]
    if {[clock seconds] - $last_sample >= 20} {
        set last_sample [clock seconds]
        set total 0
        foreach name $running {
            set kib [tree_kib $job($name,pid)]
            set job($name,now) $kib
            set job($name,peak) [expr {max($job($name,peak), $kib)}]
            incr total $kib
            if {$samples ne ""} {
                puts $samples "[clock format [clock seconds] -format %H:%M:%S -gmt 1] $name [expr {([clock seconds] - $job($name,start)) / 60}] $kib"
            }
        }
        if {$samples ne ""} {
            flush $samples
        }
        set peak_total [expr {max($peak_total, $total)}]
        set available [available_kib]
        set lowest_available [expr {min($lowest_available, $available)}]
    }
    if {![llength $running] && ![llength [lmap name $order {expr {$job($name,state) eq "waiting" ? $name : [continue]}}]]} {
        break
    }
    if {![llength $running] && [clock seconds] - $last_sample < 5} {
        say "waiting for memory with nothing running: [gib [available_kib]] GiB free"
    }
    after 5000
}

# Summary of every job
say "summary, at most [gib $peak_total] GiB for all jobs together, at least [gib $lowest_available] GiB free"
set failed 0
foreach name $order {
    set minutes [expr {[info exists job($name,minutes)] ? "$job($name,minutes) min" : "-"}]
    puts [format "  %-22s %-34s %8s %6s GiB  %s" $name $job($name,verdict) $minutes [gib $job($name,peak)] $job($name,log)]
    if {$job($name,state) ne "passed"} {
        incr failed
    }
}
foreach name $order {
    if {$job($name,peak) > [planned_peak_kib $job($name,kind)]} {
        say "note: $name reached [gib $job($name,peak)] GiB, above the [gib [planned_peak_kib $job($name,kind)]] GiB planned at most for a $job($name,kind) job"
    }
}
set misses [expr {$option(-record) eq "" ? 0 : [check_record]}]
if {$failed} {
    say "FAIL: $failed of [llength $order] jobs did not pass"
}
if {$misses} {
    say "FAIL: $misses misses between the recording runs and $option(-record)"
}
if {$failed || $misses} {
    exit 1
}
say "all [llength $order] jobs passed"

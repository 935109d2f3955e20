# Scan shift simulation

# Read the options
set options [dict create netlist "" models "" out "" edit "" seed 1]
while {[llength $argv] && [lindex $argv 0] ne "--"} {
    set argv [lassign $argv name value]
    set name [string range $name 1 end]
    if {![dict exists $options $name]} {
        puts stderr "scan shift: unknown option -$name"
        exit 2
    }
    dict set options $name $value
}
set simulator [lrange $argv 1 end]
dict with options {}
if {$netlist eq "" || $out eq "" || ![llength $simulator]} {
    puts stderr "usage: scan_shift.tcl -netlist NETLIST -models FILES -out DIR \[-edit CASE\] -- SIMULATOR..."
    exit 2
}
file delete -force $out
file mkdir $out
set misses 0

proc miss {message} {
    global misses
    puts "MISS: $message"
    incr misses
}

# Read the netlist as statements
proc read_statements {text} {
    set statements {}
    foreach statement [split $text ";"] {
        lappend statements [string trim [regsub -all {\s+} $statement " "]]
    }
    return $statements
}

# Index scan flops, buffers, inverters and assignments
proc index_netlist {statements} {
    global flops flop_by_output drivers aliases
    set flops [dict create]
    set flop_by_output [dict create]
    set drivers [dict create]
    set aliases [dict create]
    foreach statement $statements {
        if {[regexp {^assign (\S+) = (\S+)$} $statement -> left right]} {
            dict set aliases $left $right
            continue
        }
        if {![regexp {^(\S+) (\S+) ?\((.*)\)$} $statement -> cell name body]} {
            continue
        }
        set pins [dict create]
        foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $body] {
            dict set pins $pin $net
        }
        set pin_names [lsort [dict keys $pins]]
        if {[dict exists $pins SCD]} {
            dict set flops $name [dict create cell $cell input [dict get $pins SCD]]
            if {[dict exists $pins Q] && [dict get $pins Q] ne ""} {
                dict set flop_by_output [dict get $pins Q] $name
            }
        } elseif {$pin_names eq {A X}} {
            dict set drivers [dict get $pins X] [list $name [dict get $pins A] 0]
        } elseif {$pin_names eq {A Y}} {
            dict set drivers [dict get $pins Y] [list $name [dict get $pins A] 1]
        }
    }
}

proc resolve {net} {
    global aliases
    for {set steps 0} {[dict exists $aliases $net] && $steps < 100} {incr steps} {
        set net [dict get $aliases $net]
    }
    return $net
}

# Trace a chain back from its scan output to its scan input
proc trace_chain {chain} {
    global flops flop_by_output drivers
    set members {}
    set buffers 0
    set inverted 0
    set seen [dict create]
    set net [resolve "scan_out\[$chain\]"]
    while {$net ne "scan_in\[$chain\]"} {
        if {$net eq ""} {
            set last [expr {[llength $members] ? [lindex $members end] : "scan_out\[$chain\]"}]
            return [dict create status "open scan input at $last" flops [lreverse $members]]
        }
        if {[dict exists $flop_by_output $net]} {
            set flop [dict get $flop_by_output $net]
            if {[dict exists $seen $flop]} {
                return [dict create status "loop at $flop" flops [lreverse $members]]
            }
            dict set seen $flop 1
            lappend members $flop
            set net [resolve [dict get $flops $flop input]]
        } elseif {[dict exists $drivers $net]} {
            lassign [dict get $drivers $net] driver input invert
            incr buffers
            set inverted [expr {$inverted ^ $invert}]
            set net [resolve $input]
        } else {
            set last [expr {[llength $members] ? [lindex $members end] : "scan_out\[$chain\]"}]
            return [dict create status "$net before $last is no scan flop, buffer or scan_in\[$chain\]" \
                flops [lreverse $members]]
        }
    }
    return [dict create status ok flops [lreverse $members] buffers $buffers inverted $inverted]
}

# Find the scan port's bits from its declaration
proc port_width {port} {
    global statements
    set bits [dict create]
    foreach statement $statements {
        if {[regexp "^(?:input|output) \\\[(\\d+):(\\d+)\\\] $port\$" $statement -> high low]} {
            for {set bit $low} {$bit <= $high} {incr bit} {
                dict set bits $bit 1
            }
        }
    }
    return $bits
}

proc trace_chains {} {
    set chains [dict create]
    foreach chain [lsort -integer [dict keys [port_width scan_out]]] {
        dict set chains $chain [trace_chain $chain]
    }
    return $chains
}

puts "scan shift: reading $netlist"
set channel [open $netlist]
set netlist_text [read $channel]
close $channel
set statements [read_statements $netlist_text]
index_netlist $statements
set chains [trace_chains]

# Let a failing case edit a copy of the netlist
set simulated $netlist
if {$edit ne ""} {
    puts "scan shift: editing a copy of the netlist with $edit"
    source $edit
    set simulated [file join $out [file rootname [file tail $netlist]]_edited.v]
    set channel [open $simulated w]
    puts -nonewline $channel $netlist_text
    close $channel
    set statements [read_statements $netlist_text]
    index_netlist $statements
    set chains [trace_chains]
}

# Report each chain and every flop left off the chains
set cells [dict create]
dict for {flop entry} $flops {
    dict incr cells [dict get $entry cell]
}
puts "scan shift: [dict size $flops] scan flops ([join [lmap {cell count} $cells {string cat "$count $cell"}] ", "]), [dict size $chains] chains"
set on_chain [dict create]
set plusargs {}
dict for {chain trace} $chains {
    set count [llength [dict get $trace flops]]
    foreach flop [dict get $trace flops] {
        if {[dict exists $on_chain $flop]} {
            miss "$flop is on chains [dict get $on_chain $flop] and $chain"
        }
        dict set on_chain $flop $chain
    }
    if {[dict get $trace status] ne "ok"} {
        miss "chain $chain is broken after $count flops from scan_out\[$chain\]: [dict get $trace status]"
        lappend plusargs "+chain_length_$chain=-1"
        continue
    }
    puts [format "scan shift: chain %d in the netlist: %d flops, %d buffers%s" $chain $count \
        [dict get $trace buffers] [expr {[dict get $trace inverted] ? ", inverted" : ""}]]
    lappend plusargs "+chain_length_$chain=$count" "+chain_inverted_$chain=[dict get $trace inverted]"
}
if {![dict size $chains]} {
    miss "the netlist has no scan_out port"
}
set orphans [expr {[dict size $flops] - [dict size $on_chain]}]
if {$orphans} {
    miss "$orphans scan flops are on no chain"
}

# Keep the chains' order for reference
set channel [open [file join $out chains.txt] w]
dict for {chain trace} $chains {
    foreach flop [dict get $trace flops] {
        puts $channel "$chain $flop"
    }
}
close $channel

# Shift through every chain
set compile_list [file join $out scan_shift.f]
set channel [open $compile_list w]
puts $channel "+define+FUNCTIONAL"
set testbench [file normalize [file join [file dirname [info script]] .. tests scan_shift_tb.sv]]
puts $channel [join [concat $models [list [file normalize $simulated] [file normalize $testbench]]] "\n"]
close $channel
set log [file join $out scan_shift.log]
puts "scan shift: simulating [dict size $chains] chains, log in $log"
set command [concat $simulator [list -f $compile_list --top scan_shift_tb --seed $seed +chains=[dict size $chains]] $plusargs]
set status [catch {exec -ignorestderr {*}$command | tee $log >@ stdout 2>@1} result]
set channel [open $log]
set passed [regexp -line {^scan shift: every chain passed$} [read $channel]]
close $channel
if {$status || !$passed} {
    miss "the shift simulation failed"
}

if {$misses} {
    puts "scan shift: FAIL, $misses misses"
    exit 1
}
puts "scan shift: PASS"

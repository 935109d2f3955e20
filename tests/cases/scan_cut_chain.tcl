# Netlist with chain 5 cut in the middle

# Open the scan input of the middle flop of chain 5, as a broken stitch would
set members [dict get $chains 5 flops]
set victim [lindex $members [expr {[llength $members] / 2}]]
set start [string first " $victim " $netlist_text]
set open_pin [string first ".SCD(" $netlist_text $start]
set close_pin [string first ")" $netlist_text $open_pin]
if {$start < 0 || $open_pin < 0 || $close_pin < 0} {
    error "no scan input found on $victim"
}
puts "cutting chain 5 at $victim, flop [expr {[llength $members] / 2 + 1}] of [llength $members]"
set netlist_text [string replace $netlist_text $open_pin $close_pin ".SCD()"]

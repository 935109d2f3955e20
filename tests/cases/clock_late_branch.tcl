# Clock tree with a late branch

set block [ord::get_db_block]

# Put eight delay cells in front of the clock pin of one flop beside the clock pin
set flop ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
        set flop $inst
        break
    }
}
set x [[$flop getBBox] xMin]
set y [[$flop getBBox] yMin]
for {set i 0} {$i < 8} {incr i} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins "[$flop getName]/CLK"] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name late_clock -net_name late_clock
}

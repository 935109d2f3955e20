# Clock tree with a late leaf

set block [ord::get_db_block]

# Delay the first leaf buffer of the core clock tree by 2 ns, which no routed skew limit can absorb
set leaf ""
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]] && ![string match *ring_clk [$inst getName]]} {
        set leaf $inst
        break
    }
}
puts "late leaf: [$leaf getName]"
set_assigned_delay -cell -from [get_pins [$leaf getName]/A] -to [get_pins [$leaf getName]/X] 2.0

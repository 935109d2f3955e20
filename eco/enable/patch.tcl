# ANCHOR2 loads at 0x0B as well

# Find the decode on the enable of ANCHOR2's clock gate. It must be a NOR of terms, each low when met, of
# which exactly one holds address bits 1 and 0 and the others neither.
set gate u_ring.u_registers.g_anchor_2_.anchor_byte_gate
lassign [eco_driver [eco_pin_net $gate GATE]] decode
if {![string match sg13g2_nor* [eco_master $decode]]} {
    fail "patch: the enable of $gate comes from $decode ([eco_master $decode]), not from a NOR"
}
set bit_0 [eco_register {u_ring.register_address[0]}]
set bit_1 [eco_register {u_ring.register_address[1]}]
set bit_1_net [eco_register_net {u_ring.register_address[1]}]
set low_terms {}
foreach input [eco_inputs $decode] {
    lassign $input pin net
    set cone [eco_cone_registers $net]
    puts "query: $decode/$pin on $net, from [llength $cone] registers: $cone"
    if {$bit_0 in $cone} {
        if {$cone ne [lsort [list $bit_0 $bit_1]]} {
            fail "patch: the term of address bit 0 on $decode/$pin also takes $cone"
        }
        continue
    }
    if {$bit_1 in $cone} {
        fail "patch: $decode/$pin takes address bit 1 without bit 0"
    }
    lappend low_terms $net
}
if {[llength $low_terms] != 2 || [llength [eco_inputs $decode]] != 3} {
    fail "patch: $decode has [llength [eco_inputs $decode]] inputs, not the three terms expected"
}

# Take the cluster nearest the decode and the gate
set cluster [eco_cluster {nor0 and} [list $decode $gate]]

# Decode a write to addresses 0x08 to 0x0B from the two terms without bits 1 and 0
eco_net anchor_range_write
eco_disconnect ${cluster}nor0 A
eco_disconnect ${cluster}nor0 B
eco_connect ${cluster}nor0 A [lindex $low_terms 0]
eco_connect ${cluster}nor0 B [lindex $low_terms 1]
eco_connect ${cluster}nor0 Y anchor_range_write

# Take 0x0A and 0x0B with address bit 1 set, leaving bit 0 free
eco_net anchor_high_load
eco_disconnect ${cluster}and A
eco_disconnect ${cluster}and B
eco_connect ${cluster}and A anchor_range_write
eco_connect ${cluster}and B $bit_1_net
eco_connect ${cluster}and X anchor_high_load

# Move the gate's enable from the old decode, whose output net stays with its driver alone
eco_disconnect $gate GATE
eco_connect $gate GATE anchor_high_load

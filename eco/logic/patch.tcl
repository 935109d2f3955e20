# Commit done on the spares of one cluster

# Find the crossing's registers by their RTL names. A commit is pending while one is held, a send waits,
# or a request is in flight (request differs from the synchronized acknowledge).
set held [eco_register_net u_config.commit_held]
set waiting [eco_register_net u_config.send_waiting]
set request [eco_register_net u_config.request]
set acknowledge [eco_register_net u_config.u_acknowledge_sync.data_out]
set valid [eco_register_net u_config.committed_valid]

# Find the decode of address 0x02 as the partner of committed_valid in its STATUS read term
set status_terms [lmap load [eco_loads $valid] {
    expr {[string match u_ring.* [lindex $load 0]] && ![dict exists $eco_flop_masters [eco_master [lindex $load 0]]]
        ? $load : [continue]}
}]
if {[llength $status_terms] != 1} {
    fail "patch: committed_valid has [llength $status_terms] read terms in the ring: $status_terms"
}
set status_decode [eco_and_partner {*}[lindex $status_terms 0]]

# Find the read term of REVISION bit 3, low when it is set, and the one pin that takes it into bit 3
lassign [eco_revision_term 3] tie revision_cell
if {![regexp {^sg13g2_(nand|a[0-9]+oi|o[0-9]+ai)} [eco_master $revision_cell]]} {
    fail "patch: $revision_cell ([eco_master $revision_cell]) does not give a term that is low when set"
}
set bit3_term [eco_output_net $revision_cell]
set bit3_loads [eco_loads $bit3_term]
if {[llength $bit3_loads] != 1} {
    fail "patch: the REVISION bit 3 term $bit3_term has [llength $bit3_loads] loads"
}
lassign [lindex $bit3_loads 0] bit3_cell bit3_pin
puts "query: bit 3 terms join at $bit3_cell/$bit3_pin ([eco_master $bit3_cell])"

# Take the nearest cluster with a ring_clk flop
set cluster [eco_cluster {flop1 xnor nor0 nand0 mux or nand1 and} \
    [list [lindex $status_terms 0 0] $bit3_cell [eco_register u_config.commit_held] [eco_register u_config.committed_valid]] 1]
set done [eco_output_net ${cluster}flop1]

# Find no request in flight and none held or waiting
eco_net commit_settled
eco_disconnect ${cluster}xnor A
eco_disconnect ${cluster}xnor B
eco_connect ${cluster}xnor A $request
eco_connect ${cluster}xnor B $acknowledge
eco_connect ${cluster}xnor Y commit_settled
eco_net commit_idle
eco_disconnect ${cluster}nor0 A
eco_disconnect ${cluster}nor0 B
eco_connect ${cluster}nor0 A $held
eco_connect ${cluster}nor0 B $waiting
eco_connect ${cluster}nor0 Y commit_idle
eco_net commit_pending_now
eco_disconnect ${cluster}nand0 A
eco_disconnect ${cluster}nand0 B
eco_connect ${cluster}nand0 A commit_settled
eco_connect ${cluster}nand0 B commit_idle
eco_connect ${cluster}nand0 Y commit_pending_now

# Set commit done once a commit is valid and none is pending. The mux's A1 stays on the cluster's low tie,
# so it gives committed_valid while nothing is pending and 0 otherwise.
eco_net commit_reached
eco_disconnect ${cluster}mux S
eco_disconnect ${cluster}mux A0
eco_connect ${cluster}mux S commit_pending_now
eco_connect ${cluster}mux A0 $valid
eco_connect ${cluster}mux X commit_reached
eco_net commit_done_next
eco_disconnect ${cluster}or A
eco_disconnect ${cluster}or B
eco_connect ${cluster}or A commit_reached
eco_connect ${cluster}or B $done
eco_connect ${cluster}or X commit_done_next
eco_disconnect ${cluster}flop1 D
eco_connect ${cluster}flop1 D commit_done_next

# Read commit done at address 0x02, low when set
eco_net status_commit_done_n
eco_disconnect ${cluster}nand1 A
eco_disconnect ${cluster}nand1 B
eco_connect ${cluster}nand1 A $done
eco_connect ${cluster}nand1 B $status_decode
eco_connect ${cluster}nand1 Y status_commit_done_n

# Add it to the REVISION bit 3 term, so that bit 3 reads either
eco_net status_bit3_terms
eco_disconnect ${cluster}and A
eco_disconnect ${cluster}and B
eco_connect ${cluster}and A $bit3_term
eco_connect ${cluster}and B status_commit_done_n
eco_connect ${cluster}and X status_bit3_terms
eco_disconnect $bit3_cell $bit3_pin
eco_connect $bit3_cell $bit3_pin status_bit3_terms

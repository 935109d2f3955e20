# Metal revision 1

# Take bit 0 of REVISION from its high tie, whose net waits beside the low tie's
eco_disconnect u_ring._407_ A2
eco_connect u_ring._407_ A2 {u_ring.u_registers.g_revision[0].u_bit._1_}

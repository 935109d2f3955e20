# Metal revision 1

# Take bit 0 of REVISION from its low tie (u_ring._102_) to its high tie, whose net waits beside it
eco_disconnect u_ring._403_ B
eco_connect u_ring._403_ B {u_ring.u_registers.g_revision[0].u_bit._1_}

# Metal revision 1 of the four-macro derivative

# Find the read multiplexer cell of REVISION bit 0, which takes the pair's low tie in base-layer release 4
lassign [eco_revision_term 0] tie cell pin
if {$tie ne "u_low"} {
    fail "patch: REVISION bit 0 is read from its $tie tie already"
}
set high [eco_output_net {u_ring.u_registers.g_revision[0].u_bit.u_high}]

# Move that input to the high tie, whose net waits beside it
eco_disconnect $cell $pin
eco_connect $cell $pin $high

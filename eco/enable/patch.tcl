# ANCHOR2 loads at 0x0B as well

# Decode a write to addresses 0x08 to 0x0B: address bits 6 to 4 clear with a write (net1432) and bits 3 and 2
# as 10 (net1431), both low when met
eco_net anchor_range_write
eco_disconnect spare_04_nor0 A
eco_disconnect spare_04_nor0 B
eco_connect spare_04_nor0 A net1431
eco_connect spare_04_nor0 B net1432
eco_connect spare_04_nor0 Y anchor_range_write

# Take 0x0A and 0x0B with address bit 1 set, leaving bit 0 free
eco_net anchor_high_load
eco_disconnect spare_04_and A
eco_disconnect spare_04_and B
eco_connect spare_04_and A anchor_range_write
eco_connect spare_04_and B {u_ring.register_address[1]}
eco_connect spare_04_and X anchor_high_load

# Move the enable of ANCHOR2's clock gate from the old decode (u_ring.u_registers.g_anchor[2].u_gate._01_)
eco_disconnect u_ring.u_registers.g_anchor_2_.anchor_byte_gate GATE
eco_connect u_ring.u_registers.g_anchor_2_.anchor_byte_gate GATE anchor_high_load

# Commit done on the spares of cluster 05

# Hold commit done in the cluster's ring_clk flop
eco_net commit_done_next
eco_disconnect spare_05_flop1 D
eco_connect spare_05_flop1 D commit_done_next

# Find no commit pending: none held (_0851_) and none busy (_0980_)
eco_net commit_idle
eco_disconnect spare_05_nor0 A
eco_disconnect spare_05_nor0 B
eco_connect spare_05_nor0 A _0851_
eco_connect spare_05_nor0 B _0980_
eco_connect spare_05_nor0 Y commit_idle

# Set commit done once a commit is valid (_0855_) and none is pending
eco_net commit_done_next_n
eco_disconnect spare_05_aoi21 A1
eco_disconnect spare_05_aoi21 A2
eco_disconnect spare_05_aoi21 B1
eco_connect spare_05_aoi21 A1 _0855_
eco_connect spare_05_aoi21 A2 commit_idle
eco_connect spare_05_aoi21 B1 spare_05_flop1_scan
eco_connect spare_05_aoi21 Y commit_done_next_n
eco_disconnect spare_05_inv0 A
eco_connect spare_05_inv0 A commit_done_next_n
eco_connect spare_05_inv0 Y commit_done_next

# Select commit done at address 0x02 (u_ring._058_)
eco_net status_commit_done_n
eco_disconnect spare_05_nand0 A
eco_disconnect spare_05_nand0 B
eco_connect spare_05_nand0 A spare_05_flop1_scan
eco_connect spare_05_nand0 B u_ring._058_
eco_connect spare_05_nand0 Y status_commit_done_n

# Add it to the other read terms of bit 3 (u_ring._196_, low when one is set) ahead of the ring output mux
eco_net status_bit3_terms
eco_disconnect spare_05_and A
eco_disconnect spare_05_and B
eco_connect spare_05_and A u_ring._196_
eco_connect spare_05_and B status_commit_done_n
eco_connect spare_05_and X status_bit3_terms
eco_disconnect u_ring._495_ A2
eco_connect u_ring._495_ A2 status_bit3_terms

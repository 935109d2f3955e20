# Commit done on the spares of cluster 04

# Hold commit done in the cluster's ring_clk flop
eco_net commit_done_next
eco_disconnect spare_04_flop1 D
eco_connect spare_04_flop1 D commit_done_next

# Invert committed valid (_0951_) and commit done
eco_net committed_valid_n
eco_disconnect spare_04_inv0 A
eco_connect spare_04_inv0 A _0951_
eco_connect spare_04_inv0 Y committed_valid_n
eco_net commit_done_n
eco_disconnect spare_04_inv1 A
eco_connect spare_04_inv1 A spare_04_flop1_scan
eco_connect spare_04_inv1 Y commit_done_n

# Set commit done once a commit is valid and none is pending (u_ring._112_)
eco_disconnect spare_04_oai21 A1
eco_disconnect spare_04_oai21 A2
eco_disconnect spare_04_oai21 B1
eco_connect spare_04_oai21 A1 u_ring._112_
eco_connect spare_04_oai21 A2 committed_valid_n
eco_connect spare_04_oai21 B1 commit_done_n
eco_connect spare_04_oai21 Y commit_done_next

# Add commit done at address 0x02 (u_ring._085_) to the other bit 3 terms of the read (u_ring._176_)
eco_net status_bit3_n
eco_disconnect spare_04_aoi21 A1
eco_disconnect spare_04_aoi21 A2
eco_disconnect spare_04_aoi21 B1
eco_connect spare_04_aoi21 A1 spare_04_flop1_scan
eco_connect spare_04_aoi21 A2 u_ring._085_
eco_connect spare_04_aoi21 B1 u_ring._176_
eco_connect spare_04_aoi21 Y status_bit3_n

# Invert the sum with a NAND of one net, and put it in place of the old terms at REVISION bit 3's gate
eco_net status_bit3
eco_disconnect spare_04_nand0 A
eco_disconnect spare_04_nand0 B
eco_connect spare_04_nand0 A status_bit3_n
eco_connect spare_04_nand0 B status_bit3_n
eco_connect spare_04_nand0 Y status_bit3
eco_disconnect u_ring._481_ B1
eco_connect u_ring._481_ B1 status_bit3

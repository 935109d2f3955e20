# Data pin moved onto its register's net without the delay cells, which the stage must refuse on hold

eco_disconnect {u_back.u_buffer.g_bank[0].g_pair[1].u_sram.u_macro} {A_DIN[54]}
eco_connect {u_back.u_buffer.g_bank[0].g_pair[1].u_sram.u_macro} {A_DIN[54]} u_back._0013_

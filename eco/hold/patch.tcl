# Data pin of a swath buffer macro through spare delay cells

# Take pin A_DIN[54] of bank 0, pair 1 off its hold cells (net14536) and onto the net of its register,
# write_data[6] of lane 0 (u_back._0013_)
eco_disconnect {u_back.u_buffer.g_bank[0].g_pair[1].u_sram.u_macro} {A_DIN[54]}

# Meet the macro's hold with two delay cells of channel cluster 52 in series
eco_net macro_data_delayed_first
eco_disconnect spare_52_delay0 A
eco_connect spare_52_delay0 A u_back._0013_
eco_connect spare_52_delay0 X macro_data_delayed_first
eco_net macro_data_delayed
eco_disconnect spare_52_delay1 A
eco_connect spare_52_delay1 A macro_data_delayed_first
eco_connect spare_52_delay1 X macro_data_delayed
eco_connect {u_back.u_buffer.g_bank[0].g_pair[1].u_sram.u_macro} {A_DIN[54]} macro_data_delayed

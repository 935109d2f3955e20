# Data pin of a swath buffer macro through spare delay cells

# Find the register behind pin A_DIN[54] of bank 0, pair 1, past the hold cells of the base's repair
set macro {u_back.u_buffer.g_bank[0].g_pair[1].u_sram.u_macro}
set pin {A_DIN[54]}
lassign [eco_register_of $macro $pin] register register_net

# Take the nearest cluster on the way from the register to the pin
set cluster [eco_cluster {delay0 delay1} [list $register [list $macro $pin]]]

# Take the pin off its hold cells
eco_disconnect $macro $pin

# Meet the macro's hold with two delay cells in series from the register's own net
eco_net macro_data_delayed_first
eco_disconnect ${cluster}delay0 A
eco_connect ${cluster}delay0 A $register_net
eco_connect ${cluster}delay0 X macro_data_delayed_first
eco_net macro_data_delayed
eco_disconnect ${cluster}delay1 A
eco_connect ${cluster}delay1 A macro_data_delayed_first
eco_connect ${cluster}delay1 X macro_data_delayed
eco_connect $macro $pin macro_data_delayed

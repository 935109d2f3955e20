# Data pin moved onto its register's net without the delay cells, which the stage must refuse on hold

set macro {u_back.u_buffer.g_bank[0].g_pair[1].u_sram.u_macro}
set pin {A_DIN[54]}
lassign [eco_register_of $macro $pin] register register_net
eco_disconnect $macro $pin
eco_connect $macro $pin $register_net

# Patch that places a new buffer, which the metal-only stage must refuse

eco_net extra_buffer_net
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_1] extra_buffer

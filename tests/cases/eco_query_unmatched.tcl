# Patch that asks for a register the base does not have, which the stage must refuse before it connects anything

set net [eco_register_net u_config.commit_taken]
eco_disconnect spare_00_inv0 A
eco_connect spare_00_inv0 A $net

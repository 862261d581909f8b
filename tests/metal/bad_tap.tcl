# a spare's input on the read data of bit 1, a net of the start's worst setup paths
connect spare_11_nor1 A u_config.access_read_data[1]
connect spare_11_nor1 Y tap_on_worst_path
connect spare_11_inv1 A tap_on_worst_path

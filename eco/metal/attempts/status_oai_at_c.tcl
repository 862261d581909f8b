# Every step moves one pin. A spare's input leaves its group's tie net, and an output pin joins a
# net that this file creates. No cell is added, removed, resized or moved.
#
# Bit 1 of the read data is formed near x 750 to 920 um, y 580 to 730 um. Pin C of _093466_
# carries a term of bit 1 that is 0 whenever the register loads ID or STATUS, so the new terms
# join it there, ahead of the load enable, with the block's own select_status (_027977_,
# inverted) and select_id (net12966).

# east pause registers 2, 3, 5 and 6 in group 05: OR, sent inverted to group 14
connect spare_05_nor0 A u_search.pause_held[2]
connect spare_05_nor0 B u_search.pause_held[6]
connect spare_05_nor0 Y paused_2_6_n
connect spare_05_nor1 A u_search.pause_held[3]
connect spare_05_nor1 B u_search.pause_held[5]
connect spare_05_nor1 Y paused_3_5_n
connect spare_05_nand0 A paused_2_6_n
connect spare_05_nand0 B paused_3_5_n
connect spare_05_nand0 Y paused_2_3_5_6
connect spare_05_inv0 A paused_2_3_5_6
connect spare_05_inv0 Y paused_2_3_5_6_n

# east registers 0 and 4 in group 14, with group 05's term: OR of six, sent to group 13
connect spare_14_nor0 A u_search.pause_held[0]
connect spare_14_nor0 B u_search.pause_held[4]
connect spare_14_nor0 Y paused_0_4_n
connect spare_14_nand0 A paused_2_3_5_6_n
connect spare_14_nand0 B paused_0_4_n
connect spare_14_nand0 Y paused_east

# west registers 1 and 7 in group 04: OR, sent to group 13
connect spare_04_nor0 A u_search.pause_held[1]
connect spare_04_nor0 B u_search.pause_held[7]
connect spare_04_nor0 Y paused_1_7_n
connect spare_04_inv0 A paused_1_7_n
connect spare_04_inv0 Y paused_west

# all eight in group 13, sent west through an inverter in group 12
connect spare_13_nor0 A paused_east
connect spare_13_nor0 B paused_west
connect spare_13_nor0 Y paused_n
connect spare_13_inv0 A paused_n
connect spare_13_inv0 Y paused
connect spare_12_inv0 A paused
connect spare_12_inv0 Y paused_repeated_n

# bit 1 in group 11: C = net13620 | select_id | (select_status & paused)
connect spare_11_nor0 A net13620
connect spare_11_nor0 B net12966
connect spare_11_nor0 Y read_bit1_other_n
connect spare_11_oai A1 _027977_
connect spare_11_oai A2 paused_repeated_n
connect spare_11_oai B1 read_bit1_other_n
connect spare_11_oai Y read_bit1_status
connect _093466_ C read_bit1_status

# bit 0: the select_id term of _093431_ tied low
connect _093431_ A spare_11_lo

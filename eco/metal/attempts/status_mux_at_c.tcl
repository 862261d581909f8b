# Every step moves one pin. A spare's input leaves its group's tie net, and an output pin joins a
# net that this file creates. No cell is added, removed, resized or moved.
#
# Bit 1 of the read data is formed near x 750 to 920 um, y 580 to 730 um, and reaches the
# register at x 1,663 um through _102492_. Pin C of _093466_ carries a term of bit 1 that is 0
# whenever the register loads ID or STATUS, so the new terms join it there, ahead of the load
# enable. net12966 is select_id. The block's own select_status (_027977_, inverted) arrives
# late from the far side of the die, so it is built again from the terms of the ID decode. Pin A
# of _093431_ takes select_id into bit 0, where it gives the old revision's 1, so tying it low
# clears bit 0 of ID and nothing else.

# east pause registers 2, 3, 5 and 6 in group 05, sent inverted to group 14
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

# east registers 0 and 4 in group 14, with group 05's term, sent inverted to group 13
connect spare_14_nor0 A u_search.pause_held[0]
connect spare_14_nor0 B u_search.pause_held[4]
connect spare_14_nor0 Y paused_0_4_n
connect spare_14_nand0 A paused_2_3_5_6_n
connect spare_14_nand0 B paused_0_4_n
connect spare_14_nand0 Y paused_east
connect spare_14_inv0 A paused_east
connect spare_14_inv0 Y paused_east_n

# west registers 1 and 7 in group 04, sent to group 13
connect spare_04_nor0 A u_search.pause_held[1]
connect spare_04_nor0 B u_search.pause_held[7]
connect spare_04_nor0 Y paused_1_7_n
connect spare_04_inv0 A paused_1_7_n
connect spare_04_inv0 Y paused_west

# all eight in group 13, sent inverted to group 12 and on to group 11
connect spare_13_inv1 A paused_west
connect spare_13_inv1 Y paused_west_n
connect spare_13_nand0 A paused_east_n
connect spare_13_nand0 B paused_west_n
connect spare_13_nand0 Y paused
connect spare_13_inv0 A paused
connect spare_13_inv0 Y paused_n
connect spare_12_inv0 A paused_n
connect spare_12_inv0 Y paused_repeated

# select_status in group 11 from the early terms of the ID decode: net3404, net10871 and the
# inverse of _027972_ hold address bits 15 to 4 at zero, and net3413 is bit 2 set with bit 3 clear
connect spare_11_nand0 A net3404
connect spare_11_nand0 B net10871
connect spare_11_nand0 Y address_upper_partial_n
connect spare_11_nor0 A address_upper_partial_n
connect spare_11_nor0 B _027972_
connect spare_11_nor0 Y address_upper_zero
connect spare_11_nand1 A address_upper_zero
connect spare_11_nand1 B net3413
connect spare_11_nand1 Y select_status_n
connect spare_11_inv0 A select_status_n
connect spare_11_inv0 Y select_status

# bit 1 in group 11: C of _093466_ is forced high for ID, or for STATUS while paused
connect spare_11_aoi A1 select_status
connect spare_11_aoi A2 paused_repeated
connect spare_11_aoi B1 net12966
connect spare_11_aoi Y read_bit1_set_n
connect spare_11_mux A0 spare_11_hi
connect spare_11_mux A1 net13620
connect spare_11_mux S read_bit1_set_n
connect spare_11_mux X read_bit1
connect _093466_ C read_bit1

# bit 0: the select_id term of _093431_ tied low
connect _093431_ A spare_11_lo

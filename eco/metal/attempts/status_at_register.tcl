# Every step moves one pin. A spare's input leaves its group's tie net, and an output pin joins a
# net that this file creates. No cell is added, removed, resized or moved.
#
# Bit 1 of the read data leaves its terms near x 760 um as net6818 and enters the register's
# logic at pin A1 of _102492_, at x 1,667 um. net6818 is 0 whenever the register loads STATUS,
# so STATUS[1] joins it there, beside the pause registers, ahead of the load enable. Pin C of
# _093466_ carries a term of bit 1 that is 0 whenever the register loads ID, so ID's new bit 1
# joins it there. Pin A of _093431_ takes select_id into bit 0, where it gives the old revision's
# 1, so tying it low clears bit 0 of ID and nothing else. _027977_ is the inverse of
# select_status, and net12966 is select_id.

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

# west registers 1 and 7 in group 04, sent inverted to group 13
connect spare_04_nor0 A u_search.pause_held[1]
connect spare_04_nor0 B u_search.pause_held[7]
connect spare_04_nor0 Y paused_1_7_n
connect spare_04_inv0 A paused_1_7_n
connect spare_04_inv0 Y paused_west
connect spare_04_inv1 A paused_west
connect spare_04_inv1 Y paused_west_n

# select_status from group 11 through group 12 to group 13
connect spare_11_inv0 A _027977_
connect spare_11_inv0 Y select_status
connect spare_12_inv0 A select_status
connect spare_12_inv0 Y select_status_n
connect spare_13_inv0 A select_status_n
connect spare_13_inv0 Y select_status_repeated

# STATUS[1] in group 13: A1 of _102492_ = net6818 | (select_status & paused)
connect spare_13_nand1 A paused_east_n
connect spare_13_nand1 B paused_west_n
connect spare_13_nand1 Y paused
connect spare_13_aoi A1 select_status_repeated
connect spare_13_aoi A2 paused
connect spare_13_aoi Y status_paused_n
connect spare_13_inv1 A net6818
connect spare_13_inv1 Y read_bit1_terms_n
connect spare_13_nand0 A read_bit1_terms_n
connect spare_13_nand0 B status_paused_n
connect spare_13_nand0 Y read_bit1
connect _102492_ A1 read_bit1

# ID's bit 1 in group 11: C of _093466_ = net13620 | select_id
connect spare_11_nor0 A net13620
connect spare_11_nor0 B net12966
connect spare_11_nor0 Y read_bit1_id_n
connect spare_11_inv1 A read_bit1_id_n
connect spare_11_inv1 Y read_bit1_id
connect _093466_ C read_bit1_id

# ID's bit 0: the select_id term of _093431_ tied low
connect _093431_ A spare_11_lo

# Every step moves one pin. A spare's input leaves its group's tie net, and an output pin joins a
# net that this file creates. No cell is added, removed, resized or moved.
#
# Pin C of _093466_ carries a term of bit 1 of the read data that is 0 whenever the register
# loads ID, so ID's new bit 1 joins it there, ahead of the load enable. net5827 is select_id.
# Pin A of _093431_ takes select_id into bit 0, where it gives the old revision's 1, so tying it
# low clears bit 0 of ID and nothing else.
#
# STATUS[1] is not made here: the spares could not carry it with setup met at ss_100C_1v60. The
# files in eco/metal/attempts make it in six ways at three places, and the record gives their
# figures.

# ID's bit 1 in group 11: C of _093466_ = net13620 | select_id
# NOR2 input A: the other terms of bit 1, cut from pin C below
connect spare_11_nor0 A net13620
# NOR2 input B: select_id
connect spare_11_nor0 B net5827
# NOR2 output to the inverter
connect spare_11_nor0 Y read_bit1_id_n
connect spare_11_inv0 A read_bit1_id_n
# inverter output, the OR of both, to pin C in place of net13620
connect spare_11_inv0 Y read_bit1_id
connect _093466_ C read_bit1_id

# ID's bit 0: the select_id input of _093431_ cut from net5827 and tied low
connect _093431_ A spare_11_lo

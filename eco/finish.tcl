# fill on the kept round's layout, which becomes the ECO's final DEF once its supply nets are
# those of the layout before fill (eco/keep_supplies.py)
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(KIT_DIR)/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_def $::env(FINISH_IN)
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
write_def $::env(FLOW_DIR)/filled.def

set previous 2_scan
source flow/load.tcl

# conb_1 beside some cells breaks npc.2, so it keeps a site free on both sides.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

global_placement -timing_driven -density 0.65 -pad_left 1 -pad_right 1

write_db $::env(FLOW_DIR)/3_global_place.odb
write_def $::env(FLOW_DIR)/3_global_place.def

set platform $::env(PLATFORM_DIR)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_detail_place"}]

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(KIT_DIR)/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_def $::env(FLOW_DIR)/$stage.def

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/met4" visible true
gui::set_display_controls "Layers/met5" visible true
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 4.0 $::env(FLOW_DIR)/$stage.png

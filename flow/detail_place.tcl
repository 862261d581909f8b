set previous 4_scan_stitch
source flow/load.tcl

# ports and electrical repair
# Every switching port gets its own buffer, and repair builds the tree on scan_en.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(FLOW_DIR)/5_detail_place.odb
write_def $::env(FLOW_DIR)/5_detail_place.def

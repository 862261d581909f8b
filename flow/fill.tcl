set previous 9_detail_route
set clock_tree_built 1
source flow/load.tcl

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

write_db $::env(FLOW_DIR)/10_fill.odb

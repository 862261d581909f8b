set previous 7_cts_repair
set clock_tree_built 1
source flow/load.tcl

# layer capacity
# Only met1 and met2 keep a little capacity back for pin access. Deeper cuts left overflow at the
# corners of the macro channels, where the real tracks were still free, and detailed routing
# takes under half a minute even without them.
set_routing_layers -signal met1-met4 -clock met1-met4
set_global_routing_layer_adjustment met1 0.10
set_global_routing_layer_adjustment met2 0.05
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0

global_route -congestion_report_file $::env(FLOW_DIR)/reports/congestion.rpt -verbose

# timing on global routes
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_scan_enable
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_DIR)/reports/congestion_repair.rpt

# antennas
# The margin covers the macro inputs, whose gate area is only an estimate in the macro view.
global_route -start_incremental
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
detailed_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_DIR)/reports/congestion_antenna.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_scenes

write_db $::env(FLOW_DIR)/8_global_route.odb

set previous 7_cts_repair
set clock_tree_built 1
source flow/load.tcl

source flow/routing_layers.tcl

global_route -congestion_report_file $::env(FLOW_DIR)/reports/congestion.rpt -verbose

# timing on global routes
global_route -start_incremental
estimate_parasitics -global_routing
report_stage "global routes, first"
repair_design
repair_scan_enable
repair_timing -setup -setup_margin 0.05 {*}$::env(REPAIR_ARGS)
repair_timing -hold -hold_margin 0.05

# area and power recovery
# Cells on paths with slack are sized down to the setup margin. The global-route estimate reads
# setup 0.07 ns worse than sign-off on the release layout, so the margin is kept small.
repair_timing -recover_power 100 -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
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
report_stage "global routes"

write_db $::env(FLOW_DIR)/8_global_route.odb

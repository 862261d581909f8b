set previous 6_cts
set clock_tree_built 1
source flow/load.tcl
estimate_parasitics -placement

# setup at the slow corner, hold at the fast one
# The placement was repaired for the tree's expected cost, so setup repair here is held to the
# paths that still fail. Hold is repaired to 0.1 ns above zero, which the extracted routes and
# sign-off's own parasitics then eat into.
repair_design
repair_scan_enable
report_stage "placement, tree"
repair_timing -setup -setup_margin 0.05 {*}$::env(REPAIR_ARGS)
repair_timing -hold -hold_margin 0.1

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_scenes
report_stage placement

write_db $::env(FLOW_DIR)/7_cts_repair.odb

set previous 8_global_route
set clock_tree_built 1
source flow/load.tcl

detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
    -output_drc $::env(FLOW_DIR)/reports/detail_route_drc.rpt -verbose 1

write_db $::env(FLOW_DIR)/9_detail_route.odb

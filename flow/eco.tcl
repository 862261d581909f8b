set previous 10_fill
set clock_tree_built 1
source flow/load.tcl

# extracted parasitics
# Slow scenes take the maximum rules and fast scenes the minimum ones, as sign-off does.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
proc extract {} {
    foreach {corner rules} {slow max fast min} {
        extract_parasitics -ext_model_file $::rules_dir/rules.openrcx.sky130A.$rules.calibre
        write_spef $::env(FLOW_DIR)/11_eco_$corner.spef
        foreach mode {func shift} { read_spef -corner ${mode}_$corner $::env(FLOW_DIR)/11_eco_$corner.spef }
    }
}
extract
report_scenes
report_stage "extracted, routed"

# cells as routed
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repairs
# Limits keep a 5% margin, since sign-off's extraction reads a little above this one. Only new,
# resized and moved cells get new wires. The rest keep their routes, so that the extracted timing
# stays close.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
repair_scan_enable
repair_timing -setup -setup_margin 0.02 {*}$::env(REPAIR_ARGS)
repair_timing -hold -hold_margin 0.05
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
puts "ECO: [dict size $touched] nets rerouted"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
    -output_drc $::env(FLOW_DIR)/reports/eco_drc.rpt -verbose 1
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

extract
report_scenes
report_stage extracted

# spare map, for later fixes in the metal masks alone
set spare_rows {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} continue
    lassign [$inst getLocation] x y
    lappend spare_rows [format "%s\t%s\t%s\t%.3f\t%.3f" $group [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
}
set channel [open $::env(FLOW_DIR)/reports/spares.tsv w]
puts $channel "# spare cells of the final layout, written by flow/eco.tcl"
puts $channel "group\tcell\tmaster\tx_um\ty_um"
puts $channel [join [lsort $spare_rows] \n]
close $channel
puts "spares: [llength $spare_rows] cells in the map"

write_db $::env(FLOW_DIR)/11_eco.odb
write_db $::env(FLOW_DIR)/final.odb
write_def $::env(FLOW_DIR)/final.def
write_verilog $::env(FLOW_DIR)/final.v

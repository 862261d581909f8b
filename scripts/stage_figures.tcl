# figures of one saved stage, each with the wire estimate that the flow used at that stage
set previous [file rootname [file tail $::env(CHECK_ODB)]]
scan $previous %d stage
set clock_tree_built [expr {$stage >= 6}]
source flow/load.tcl

if {$stage <= 7} {
    estimate_parasitics -placement
    set estimate placement
} elseif {$stage == 8} {
    estimate_parasitics -global_routing
    set estimate "global routes"
} else {
    set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
    foreach {corner rules} {slow max fast min} {
        extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
        write_spef $::env(CHECK_DIR)/$previous.$corner.spef
        foreach mode {func shift} { read_spef -corner ${mode}_$corner $::env(CHECK_DIR)/$previous.$corner.spef }
        file delete $::env(CHECK_DIR)/$previous.$corner.spef
    }
    set estimate extracted
}
set ::env(FLOW_DIR) $::env(CHECK_DIR)
report_stage $estimate

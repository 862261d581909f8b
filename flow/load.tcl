read_db $::env(FLOW_DIR)/$previous.odb

# corners
# The macros have a typical view only, which serves both corners under the constraints' derates.
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_view sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C
read_liberty $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty $::env(KIT_DIR)/lib/$sram_view.lib

# modes
# After the tree the constraints are read with clock_tree_built set, so that port budgets count
# from the mean clock arrival of the built tree.
if {![info exists clock_tree_built]} { set clock_tree_built 0 }
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty [list sky130_fd_sc_hd__ss_100C_1v60 ${sram_view}_lib]
    define_scene ${mode}_fast -mode $mode -liberty [list sky130_fd_sc_hd__ff_n40C_1v95 ${sram_view}_lib]
    if {$clock_tree_built} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
}
set_mode func

source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

proc report_scenes {} {
    foreach scene {func_slow func_fast shift_slow shift_fast} {
        puts [format "%s: setup %.3f ns, hold %.3f ns" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Repair leaves nets under case analysis alone, and scan_en is held in both modes, so its buffer
# tree is repaired with the case analysis lifted. Sign-off holds the slew of those nets too. No
# report of the flow sees them, so they keep a margin of 10%.
proc repair_scan_enable {} {
    foreach mode {func shift} {
        set_mode $mode
        unset_case_analysis [get_ports scan_en]
    }
    repair_design -slew_margin 10 -cap_margin 10
    set_mode shift
    set_case_analysis 1 [get_ports scan_en]
    set_mode func
    set_case_analysis 0 [get_ports scan_en]
}
